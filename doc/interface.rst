Opotiki-AMU interface
=====================

Opotiki-AMU is the atomic multicast unit of one group of nine switch ports. It accepts a
multicast atomic (min, max or first arrival, each with fetch) from the ingress crossbar,
serializes it against atomics in flight to the same 64-byte line, sends one unicast member
request per member of its group, combines the fetched values that the members return, and
answers with one completion. This page gives what is seen at the ports and in the
registers, which is what the testbench checks against. Sizes are given for
``TAGS_PER_BANK`` of 128, the value the design is built with, and the text states where
256 differs.

Conventions
-----------

* Every port is synchronous to ``clk_core`` except the ring ports (``clk_ring``) and the
  resets. Inputs are sampled and outputs launched by registers at the block edge.
* A cycle is one ``clk_core`` period (1176 ps in the functional mode).
* "The edge that captures X" is the rising edge of ``clk_core`` at which X is sampled by
  the block's input register. Latencies are counted in such edges.
* Reserved fields are driven as zero and ignored on input.

Parameters
----------

=====================  =======  ==================================================
name                   value    meaning
=====================  =======  ==================================================
``TAGS_PER_BANK``      128      tags owned by one collection partition (128 or 256)
tags in flight         512      four partitions, four times ``TAGS_PER_BANK``
``REQ_CREDITS``        8        ingress flits the block can hold
``RSP_CREDITS``        8        response flits each response link can hold
``LINK_START``         16       cycles from a reset release to the first initial credit
``RELEASE_SKEW``       8        largest release skew allowed between the ends of a link
``MEMBER_TIMEOUT``     1000     longest time a member response may take, in cycles
``QUIET_CYCLES``       1024     cycles after a core reset before ingress credits start
=====================  =======  ==================================================

Top-level ports
---------------

=========================  =====  =====  ==========================================
port                       dir    width  function
=========================  =====  =====  ==========================================
``clk_core``               in     1      core clock, 850 MHz
``rst_core_n``             in     1      core reset, active low
``clk_ring``               in     1      ring clock, 50 MHz, asynchronous to core
``rst_ring_n``             in     1      ring reset, active low
``req_valid``              in     1      ingress flit valid
``req_flit``               in     256    ingress flit
``req_credit``             out    1      one ingress credit returned
``cpl_valid``              out    1      completion valid
``cpl_flit``               out    288    completion flit
``cpl_credit``             in     1      one completion credit returned
``mreq_valid``             out    1      member request valid
``mreq_flit``              out    320    member request flit
``mreq_credit``            in     1      one member request credit returned
``rspK_valid``             in     1      member response valid, link K = 0 to 3
``rspK_flit``              in     288    member response flit
``rspK_credit``            out    1      one response credit returned on link K
``ring_in_valid``          in     1      ring flit valid (``clk_ring``)
``ring_in_flit``           in     80     ring flit
``ring_out_valid``         out    1      ring flit valid (``clk_ring``)
``ring_out_flit``          out    80     ring flit
``scan_en``                in     1      scan shift enable
``test_mode``              in     1      test mode (clock gates open)
``scan_in``                in     17     scan chain inputs
``scan_out``               out    17     scan chain outputs
=========================  =====  =====  ==========================================

Scan chains 0 to 15 are on ``clk_core``. Chain 4P+C runs through a segment of the top's
own core flip-flops and then chain C of partition P. Chain 16 is on ``clk_ring``. In the RTL
the scan inputs are unused and the scan outputs are driven low. Scan is stitched after
synthesis.

While ``test_mode`` is high every clock gate is open. Each entry of a response link buffer
then loads the link's port register at every edge, so a response that waits in the buffer
takes the tag index and payload last captured from ``rspK_flit``, whether ``rspK_valid`` was
high or not. ``test_mode`` is held low in functional operation.

Flit formats
------------

Ingress atomic
~~~~~~~~~~~~~~

An atomic takes two flits on ``req_flit``: the header, then the 256-bit operand. After a
core reset the first flit is a header.

=============  =======  ===========================================================
bits           field    meaning
=============  =======  ===========================================================
3:0            opcode   0 min, 1 max, 2 first arrival, 3 to 15 reserved
6:4            format   lane format index, 0 to 7
7              --       reserved
19:8           group    multicast group, valid below 256
31:20          --       reserved
79:32          address  byte address; bits 4:0 must be zero (32-byte aligned)
95:80          context  requester context, returned in the completion
255:96         --       reserved
=============  =======  ===========================================================

A header is malformed when its opcode is reserved, its group is 256 or above, or its
address is not 32-byte aligned. A malformed atomic takes its operand flit too, is
answered with an error completion, and never enters the hazard table. The error completion
may leave before the operand flit arrives. When a header has several faults the status is
the first in the order opcode, group, address.

Member request
~~~~~~~~~~~~~~

=============  =======  ===========================================================
bits           field    meaning
=============  =======  ===========================================================
255:0          operand  the atomic's operand
265:256        tag      {partition[1:0], index[7:0]}
266            gen      generation bit
268:267        opcode   0 min, 1 max, 2 first arrival
271:269        format   lane format index
275:272        port     destination port, from the group entry
318:276        address  byte address bits 47:5 of this member
319            --       reserved
=============  =======  ===========================================================

The member applies the atomic to its memory with the operand, using the same lane format
table (members are loaded with the same formats), and returns the old 256-bit value.
Each 32-bit lane of the stored word is updated as a partition combines a lane, with the
stored lane as the accumulated value and the operand's lane as the arrival. A min or max
lane therefore takes the operand's lane only when it is strictly smaller or larger by the
lane code's compare, and a keep-first lane, like every lane of a first-arrival atomic, is
left as stored.

Member response
~~~~~~~~~~~~~~~

=============  =======  ===========================================================
bits           field    meaning
=============  =======  ===========================================================
255:0          payload  the value fetched at the member
265:256        tag      the request's tag
266            gen      the request's generation bit
287:267        --       reserved
=============  =======  ===========================================================

Completion
~~~~~~~~~~

=============  =======  ===========================================================
bits           field    meaning
=============  =======  ===========================================================
255:0          result   combined value; zero for an error completion
271:256        context  requester context of the atomic
274:272        status   0 done, 1 reserved opcode, 2 group outside the table,
                        3 address not aligned, 4 group has no members
275            poison   a double-bit error touched the result
287:276        --       reserved
=============  =======  ===========================================================

Credit links
------------

Every link is credit based. A sender holds a count of credits, spends one per flit and
gains one for each cycle in which the receiver's credit output is high. The receiver
returns a credit when the flit leaves its buffer.

======================  ==========  ========  =============================================
link                    sender      credits   notes
======================  ==========  ========  =============================================
ingress (``req_``)      neighbor    8         returned by the block
member requests         block       any       returned by the neighbor, at most 31 held
response links          neighbor    8 each    returned by the block, shared by partitions
completion (``cpl_``)   block       any       returned by the neighbor, at most 31 held
======================  ==========  ========  =============================================

Initial credits. After its reset ends, a receiver waits ``LINK_START`` (16) cycles and
then returns its initial credits one per cycle. The first initial credit is launched
``LINK_START`` - 1 edges after the receiver's first active edge, and the first ingress
credit ``QUIET_CYCLES`` - 1 edges after it. A sender's credit count is zero after its
reset. Chip integration must release both ends of each link within ``RELEASE_SKEW``
(8) cycles of each other, so no credit is returned to an end that is still in reset.
The ingress link's initial credits wait longer: see "Core reset" below.

A response link's credit loop (our port register, buffer write, pop with the credit
register, the neighbor's credit register, the neighbor's flit register) is 5 cycles, so five
credits carry one flit per cycle when every flit leaves the buffer two edges after it
arrives. Eight are given, which leaves three cycles of slack for the matching between links
and for ``rsp_ready``.

Units and behaviour
-------------------

Hazard check and tags
~~~~~~~~~~~~~~~~~~~~~

The line address is byte address bits 47:6. The set index is
``line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32] ^ {6'b0, line[41:40]}``,
and the table stores ``line[41:8]`` (34 bits) in the way macros. Two atomics to the same
64-byte line (also the two 32-byte halves of one line) are serialized. Atomics to
different lines are never serialized, except that a full set holds an atomic until one
of the set's entries is freed. A set holds two atomics with ``TAGS_PER_BANK`` of 128 and
four with 256.

Atomics are decided in arrival order. A malformed atomic is never held. Its error
completion may leave before an earlier held atomic is decided. An atomic is held, and every
later atomic waits behind it, in three cases:

* It meets the same line in flight. It waits until that entry is freed by its completion.
* Its set is full. It waits until an entry of the set is freed.
* The expander's queue of allocated atomics is full (four atomics that have not yet
  started their member requests). It waits until the queue has room. This is
  back-pressure from the member request link, which sends one member per cycle, so it
  holds atomics in steady traffic of groups with more than two members at the full
  ingress rate.

The tag is the hazard entry: partition ``way ^ set[1:0]``, index ``set``. The free way is
chosen whose partition comes next after the partition of the last allocation in the order
0, 1, 2, 3. After a core reset the last allocation counts as partition 3. With
``TAGS_PER_BANK`` of 128 only ways 0 and 1 are allocated and the index is
``{1'b0, set[7:2], set[0]}``, so a set reaches only the two partitions
``{set[1], set[0] ^ way}``. Ways 2 and 3 are still read on every lookup but never hold an
entry.

Hazard latency: the edge that registers the hazard decision of an atomic comes at most 4
edges after the edge that captures its header flit. The allocation is visible as the
write of the line tag into the way macro, which the way macro captures one edge after
the decision.

Expansion
~~~~~~~~~

The group table holds 256 groups of 16 entries. Entry E of group G is in macro E/4, row
G, bits 16(E mod 4)+15 to 16(E mod 4).

=============  =======  ===========================================================
bits           field    meaning
=============  =======  ===========================================================
15             valid    entry holds a member
14:11          port     destination port
10:0           offset   added to address bits 47:5 (modulo 2^43) for this member
=============  =======  ===========================================================

Members are sent in entry order 0 to 15, skipping invalid entries, one per cycle with no
gap inside or between atomics while member request credits last. The member count is the
number of valid entries. An atomic whose group has no valid entry is answered with an
error completion (status 4) and frees its tag and hazard entry; no member request leaves.

Before the first member request of an atomic leaves, its partition context is opened
(opcode, format, member count, requester context). The open reaches the partition at
least 4 cycles before any response to that atomic could, because a member takes at least
2 cycles (integration requirement) and the response path is longer than the open path.

Member response times are counted from the edge that launches a member request on
``mreq_flit`` to the edge that captures its response on ``rspK_flit``. Chip integration must
keep every such time between 2 and ``MEMBER_TIMEOUT`` cycles. A request sent before a core
reset is answered within ``MEMBER_TIMEOUT`` cycles after that reset's release, or not at all.

Collection
~~~~~~~~~~

Responses are steered by tag to partition ``tag[9:8]``. A response whose generation bit
differs from the block's current one is dropped and its credit returned, and it is
counted in the stale register. So is a response to a tag that is not open.

Lane i is bits 32i+31:32i of a value. Each lane of 32 bits is combined by the lane code of
the atomic's format:

====  ===============  ========================================================
code  lane type        compare
====  ===============  ========================================================
0     unsigned         unsigned integer
1     signed           two's complement integer
2     float32          IEEE-754 total order (-NaN < -inf < ... < -0 < +0 < ... < +NaN)
3     keep first       the first arrival's lane is kept whatever the opcode
====  ===============  ========================================================

For min the smaller value is kept, for max the larger, and for first arrival every lane
keeps the first response's value. Ties keep the accumulated value. The result is the
combination of the members' fetched values in arrival order, starting from the first
arrival. Arrival order is the order in which responses enter the partition. The crossbar's
matching orders responses from different links. A single-bit error in the partition's data
table is corrected; a double-bit error sets the atomic's poison bit, which the completion
reports.

The completion leaves when the last member response has been combined. A completion
accepted by the completion link frees the tag and its hazard entry in the same cycle.

Write-back latency: the partition's data macros capture the write of a response's value
at most 7 edges after the edge at which the partition's input register captures it.
Without contention the top's response path takes exactly 3 edges from the edge that
captures a flit on ``rspK_flit`` to the edge that captures it in the partition.

Ring
----

The ring is a daisy chain of units on ``clk_ring``. Each unit holds one register stage,
so a flit in on ``ring_in_*`` leaves on ``ring_out_*`` one ring cycle later.

=============  =======  ===========================================================
bits           field    meaning
=============  =======  ===========================================================
2:0            hop      units still to pass; zero means this unit
3              done     1 for a response
5:4            command  on a request: 0 group word write, 1 group word read,
                        2 lane format write, 3 register read
5:4            status   on a response: 0 done, 1 core in reset, 2 busy, 3 bad address
15:6           address  see the commands
79:16          data     write data, or read data in a response
=============  =======  ===========================================================

* A response (done = 1) is forwarded unchanged.
* A request with hop not zero is forwarded with hop decreased by one.
* A request with hop zero is for this unit. If the unit already holds a command, the flit
  is turned into a busy response in place, also during a core reset. If the core is in
  reset (including the ``QUIET_CYCLES`` window), it is turned into a core-in-reset response
  in place.
  Otherwise it is taken off the ring (that slot leaves empty), executed in the core, and
  its response is put into the first empty slot that passes afterwards.
* A response made in place keeps the request's hop, address and data, and changes only
  done and status. A response put into an empty slot carries hop 0, done 1, its status,
  the command's address, and as data the write data (commands 0 and 2), the word or
  register read (commands 1 and 3), zero for a bad address, or the request's own data with
  status 1.
* The ring controller keeps at most one command per unit outstanding and leaves empty
  slots for responses.

======  ==============================  =====================================================
cmd     address (bits 15:6)             action
======  ==============================  =====================================================
0       {group[7:0], word[1:0]}         write data[63:0] to group table word (entries
                                        4w to 4w+3 of the group, entry 4w+i at bits 16i+15:16i)
1       {group[7:0], word[1:0]}         read that word into the response data
2       format index in bits 2:0,       write lane codes data[15:0], lane i at bits 2i+1:2i
        bits 9:3 are ignored
3       register address                read a register into the response data
======  ==============================  =====================================================

A format must not be written while an atomic of that format is in flight, from its header
to its completion.

A group table access waits for a cycle in which the expander does not read the table. An
atomic whose row is read before the write uses the old word, and one read after uses the
new word. The order between a ring write and an atomic to that group is free.

Registers
~~~~~~~~~

Counters are 32 bits, saturate, and are cleared by a core reset. Read through command 3.

==========  ====================  ===================================================
address     name                  content
==========  ====================  ===================================================
0x000-007   format 0 to 7         the lane codes last written (16 bits)
0x100       status                bit 0 core out of reset, bit 1 ingress credits started
0x101       malformed             atomics answered with status 1 to 3
0x102       empty_group           atomics answered with status 4
0x103       ecc_corrected         single-bit errors corrected
0x104       ecc_uncorrected       double-bit errors found
0x105       stale                 member responses dropped
0x106       completed             completions sent with status 0
==========  ====================  ===================================================

Any other address answers with status 3 (bad address). Read over the ring, the status
register always shows bits 0 and 1 set, because the ring takes a command only when both
hold.

Resets
------

Each reset pin enters a synchronizer in its own domain (asynchronous assertion, release
after three flip-flops), followed by two ordinary flip-flops. Every other flip-flop of the
domain takes its synchronous reset from the second of these, so assertion is timed too.
Each reset is also synchronized into the other domain, where it resets only that domain's
half of the ring handshake.

Core reset alone (``rst_core_n`` low)
  Discards every atomic in flight, and clears valid bits, contexts, counters, credits and
  link state. The generation bit flips. The group table and the lane formats keep what was
  last loaded. No macro is written during reset. The ring keeps forwarding, and a command
  for this unit is answered with status 1. A command held in the handshake is answered
  with status 1 and never executed later. A command that the core finished in the last
  cycles before the reset has taken effect, and its answer may still be status 1. Every
  ring command can be repeated without harm, so the ring controller repeats a command
  answered with status 1. Member request and completion credits restart
  from zero. The response links return their initial credits ``LINK_START`` cycles after
  release. Ingress credits start ``QUIET_CYCLES`` (1024) cycles after release, which is more
  than ``MEMBER_TIMEOUT``, so no response of an atomic from before the reset can meet a new
  atomic on its tag, whatever the generation bit.

Ring reset alone (``rst_ring_n`` low)
  Clears the ring stage and this unit's held command, which is never executed later. A
  command that the core has already executed keeps its effect, and its answer is lost. The
  ring controller shares this reset and forgets its own outstanding commands. Core state,
  tables and traffic are untouched. After a ring reset the controller's first flit must be
  captured no earlier than the 7th ``clk_ring`` edge after ``rst_ring_n`` rises.

Both resets together
  As both of the above. Also clears the generation bit to 0, so that simulation and
  power-up start from a known value. The resets count as together when both pins are low
  at one time. A core reset counts as alone when ``rst_ring_n`` stays high from 8
  ``clk_core`` cycles before ``rst_core_n`` falls until 8 cycles after it rises. Between
  these two cases the generation bit may be either cleared or flipped.

Minimum length. Each reset must stay low for at least 80 ns (four ``clk_ring`` periods).
This covers the synchronizer and the two flip-flops in each domain and the handshake
half in the other domain. Both clocks must run while either reset is low. No port accepts a transfer while the logic behind it is in
reset, because no credit is returned until ``LINK_START`` cycles after release.

Where requests meet
-------------------

================================================  ========================================================
case                                              outcome
================================================  ========================================================
two atomics to one 64-byte line                   the second waits until the first completes
full set (every allocated way busy)               the atomic waits until one entry of the set is freed
atomic while the expander's queue is full         held, with every later atomic, until the queue has room
responses to one tag back to back, any gap        each response combines with the newest value of the tag
one partition from four links                     round robin between the links, one per cycle
group word under ring write and expander read     expander first, the ring access waits; order free
ring command during a core reset                  answered with status 1, never executed later
ring command during a ring reset                  lost with the ring stage, never executed later
two ring commands for one unit                    the second is answered busy
completion and a new atomic to its line           the new atomic sees the entry free from the next cycle
two atomics in flight on one member word          the member applies them in the order of their
                                                  member requests, which leave in allocation order
================================================  ========================================================

Traffic figures
---------------

* Sustained workload: atomics to 16-member groups on random lines, responses returned 2
  to 20 cycles after each request. Member requests leave at one per cycle: at least 950
  per 1000 cycles in steady state.
* Burst: four atomics allocated back to back to four different partitions, all members of
  one atomic returned on one link, each tag's responses back to back, four links together.
  Responses are absorbed at four per cycle: at least 3800 per 1000 cycles. With
  ``TAGS_PER_BANK`` of 128 four random addresses do not always reach four partitions (see
  "Hazard check and tags"), so the addresses are chosen to reach four.
* Responses to interleaved tags that each need a read and a write are absorbed at one per
  two cycles in each partition.

Macro instances
---------------

The testbench reads each macro model's access record. The instance paths inside the
top are fixed:

========================================  ==============================================
path                                      macro
========================================  ==============================================
``u_hazard.u_way0`` .. ``u_way3``         ``amu_sram_256x34``, hazard way W, row = set
``u_expand.u_group0`` .. ``u_group3``     ``amu_sram_256x64``, group table entries 4m..4m+3
``u_collectP.u_data0`` .. ``u_data3``     ``amu_sram_256x64``, value bits 64d+63:64d
``u_collectP.u_check``                    ``amu_sram_256x32``, check byte d at bits 8d+7:8d
========================================  ==============================================

Each wrapper holds the kit macro as ``u_macro``. The wrappers' ports are ``clk``,
``enable``, ``write``, ``address[7:0]``, ``write_data`` and ``read_data``. Read data is
valid only in the cycle after an enabled read. ``enable`` is low in every idle cycle and
throughout reset.

Partition ports
---------------

``amu_collect`` is hardened and placed four times. All its ports are registered on both
sides of the boundary except ``rsp_ready`` and ``cpl_ready``, which have half a cycle on
each side.

=====================  =====  =====  =====================================================
port                   dir    width  function
=====================  =====  =====  =====================================================
``clk_core``           in     1      core clock
``rst_core_n``         in     1      the top's synchronized core reset, active low
``rsp_valid``          in     1      response valid
``rsp_index``          in     8      tag index inside the partition
``rsp_data``           in     256    fetched value
``rsp_ready``          out    1      the top may launch a response in this cycle
``open_valid``         in     1      open a tag's context
``open_index``         in     8      tag index
``open_opcode``        in     2      0 min, 1 max, 2 first arrival
``open_format``        in     3      lane format index
``open_count``         in     5      member count, 1 to 16
``open_context``       in     16     requester context
``cpl_valid``          out    1      completion valid
``cpl_ready``          in     1      completion taken in this cycle
``cpl_index``          out    8      tag index
``cpl_data``           out    256    result
``cpl_context``        out    16     requester context
``cpl_poison``         out    1      a double-bit error touched the result
``cfg_valid``          in     1      lane format write
``cfg_index``          in     3      lane format index
``cfg_data``           in     16     lane codes, lane i at bits 2i+1:2i
``cfg_corrected``      out    1      one single-bit error corrected (one-cycle pulse)
``cfg_uncorrected``    out    1      one double-bit error found (one-cycle pulse)
``cfg_stale``          out    1      one response to a tag that is not open dropped
``scan_en``            in     1      scan shift enable
``test_mode``          in     1      test mode
``scan_in``            in     4      scan chain inputs
``scan_out``           out    4      scan chain outputs, low in the RTL
=====================  =====  =====  =====================================================

The top launches a response into its output register only in a cycle in which
``rsp_ready`` is high, and the partition accepts every response that arrives. The
partition registers ``rsp_ready``. It loads the register low while the free entries of its
write buffer or of its completion buffer, less one, are no more than the responses past the
ready point (the top's output register and stages C0 to C5). The spare entry covers the
response that reaches C6 in the cycle in which the register is loaded. A completion transfers in a cycle with both ``cpl_valid``
and ``cpl_ready`` high. ``open`` is accepted in every cycle.
