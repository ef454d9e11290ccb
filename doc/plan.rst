Opotiki-AMU plan
================

Opotiki-AMU is the atomic multicast unit of one group of nine switch ports. It takes a
multicast atomic (min, max or first arrival, each with fetch) from the ingress crossbar,
holds it while another atomic to the same 64-byte line is in flight, sends one unicast
request to every member of its group, combines the 256-bit values that the members return
and answers with one completion. The block is closed on ASAP7 at 850 MHz, a period of
1176 ps. It is built from one top level, ``amu``, and four placements of one hardened
collection partition, ``amu_collect``.

What is seen at the ports and in the registers is specified in Opotiki-AMU interface, and
this plan follows it. The plan gives the units and their pipelines, the memories, clocks,
resets and scan, the floorplan, the clock and power plans, and the derivation of the main
sizes and margins. The rebank onto the 256x64 macro is recorded in Opotiki-AMU rebank
record, and the findings of the plan's reviews in Opotiki-AMU design review.

Data flow
---------

An atomic passes through the block in this order:

1. ``amu_ingress`` captures the header and operand flits at the west edge, holds them in
   its credit buffer, decodes the header and checks its fields. A malformed atomic
   (reserved opcode, group outside the table, address not 32-byte aligned) is answered
   with an error completion and goes no further.
2. ``amu_hazard`` looks the line up in the four way macros. It either allocates a way,
   whose (set, way) is the tag, or holds the atomic, and every atomic behind it, until a
   completion frees the entry that blocks it or the expander has room for it.
3. ``amu_expand`` reads the group's row from the four group table macros, opens the tag's
   context in its partition and sends one member request per valid entry at the east
   edge, one per cycle. A group without a valid entry is answered with an error completion.
4. Members answer on four response links at the east edge. ``amu_xbar`` buffers each link
   and steers each response by tag to its partition, one per partition per cycle.
5. The partition reads the tag's accumulated value, corrects it, combines it lane by lane
   with the response and writes it back. The last arrival moves the result into the
   partition's completion buffer.
6. ``amu_complete`` takes completions from the four partitions and the two error sources
   in round robin and sends them from the west edge. A completion that leaves frees its tag
   and hazard entry.

The group table and the lane formats are loaded over the register ring on ``clk_ring``
(``amu_ring``, ``amu_config``). They are never reset.

Levels and names
----------------

=========================  ==========================================================
item                       name
=========================  ==========================================================
levels                     ``amu`` (top), ``amu_collect`` (partition)
partition instances        ``u_collect0`` to ``u_collect3``, partition P owns tags 256P to 256P+127
clocks                     ``clk_core`` (850 MHz), ``clk_ring`` (50 MHz, asynchronous)
resets                     ``rst_core_n``, ``rst_ring_n``, active low
modes                      ``func``, ``shift`` (both clocks 100 MHz, ``scan_en`` and ``test_mode`` timed inputs)
sizing parameter           ``TAGS_PER_BANK`` = 128 (allowed 128 or 256, planned 256)
=========================  ==========================================================

Units and pipelines
-------------------

Top level
~~~~~~~~~

=================  ==========================================================  ===========================
unit               work                                                        storage
=================  ==========================================================  ===========================
``amu_ingress``    input register, credit buffer, decode, field checks         8 flits of 256 bits
``amu_hazard``     four-way lookup, allocation by partition round robin        4 x 256x34, 1024 valid bits
``amu_expand``     atomic queue, row read and prefetch, open, member requests  4 x 256x64, 4 atomics, 4 operands
``amu_xbar``       four link receivers with per-partition queues, matching     8 entries of 264 bits per link
``amu_complete``   round robin over six sources, output register, credits      one flit per source
``amu_ring``       ring stage and the ring half of the command handshake       one 80-bit stage, held command
``amu_config``     command execution, format broadcast, counters               format copy, six counters
=================  ==========================================================  ===========================

The front end runs as below without contention. H is the edge that captures the header
flit at the west edge.

=====  =====================  ===============================================================
edge   register               work before the edge
=====  =====================  ===============================================================
H      ingress input          header flit on ``req_flit``
H+1    credit buffer entry    decode, field checks, set index fold
H+2    lookup stage           the way macros read the set at this edge
H+3    compare stage          four line compares, pending insert from the decision register
H+4    decision register      allocate a way or hold, round-robin partition choice
H+5    way macro write        line tag written, valid bit set
=====  =====================  ===============================================================

The hazard decision is registered at H+4, which meets the bound of 4 edges exactly. The
read, compare and update of one set form a loop that more stages cannot remove, so a
lookup starts at most every second cycle and reads and inserts alternate on the single
port. This matches the two flits of an atomic. The insert decided at H+4 is written at
H+5, so the next lookup, which reads the macros at H+4, takes that way from the decision
register instead of the macro.

An atomic in the compare stage is held, and no header is taken behind it, in three cases:

- Its line is in flight. It waits for the completion that frees that entry.
- Its set is full (four entries, or two with ``TAGS_PER_BANK`` of 128). It waits for a
  free in the set.
- The expander's queue of allocated atomics is full (``alloc_ready`` low). This is
  back-pressure from the member request link, because a 16-member atomic takes 16 cycles
  to send and atomics can arrive every second cycle. The atomic is allocated in the first
  cycle in which the queue has room.

A held atomic keeps taking the frees of its set, so its decision always uses the current
valid bits. The bound of 4 edges applies without contention, which excludes all three
holds.

The expander holds up to four allocated atomics and four operands. It reads all 16 entries
of a group in one access (64 bits from each macro) into a row register, and reads the next
atomic's row while the current one is still sending, so member requests leave with no gap
inside or between atomics while member request credits last. The row of the atomic behind
the one loading is read in the same cycle, so an atomic can start every second cycle, the
rate at which lookups run. An operand enters the queue in the cycle after its header's
lookup and leaves when its atomic loads, about five cycles later, so four operands are
needed at that rate. Each member address is
address bits 47:5 plus the entry's offset, modulo 2^43. The member request header carries
tag, generation bit, opcode, lane format index, port and that address, 63 bits in all, so
that a member applies the same lane formats as the partitions. The open message leaves with the
first member request at the latest and reaches the partition's context 4 edges before the
earliest response could. A ring access to the group table waits for a cycle without an
expander read.

The response path runs as below without contention. E is the edge that captures a flit
on ``rspK_flit``.

=====  =====================================  ==============================================
edge   register                               work before the edge
=====  =====================================  ==============================================
E      link port register (east edge)         response flit, generation check follows
E+1    link buffer entry                      write into the entry, queue of its partition
E+2    output register toward the partition   matching, read, credit register loaded
E+3    partition C0                           response at the partition boundary
=====  =====================================  ==============================================

A response whose generation bit is not the current one is dropped after E and its credit
is returned. The matching gives each partition at most one link per cycle and each link at
most one partition, with the priority rotating every cycle, so one link buffer needs only
one read port.

The completion unit takes the four partitions' completion buffers and the error
completions of ingress and expander in round robin, into one output register at the west
edge. A completion frees its tag and hazard entry in the cycle in which it leaves.

Collection partition
~~~~~~~~~~~~~~~~~~~~

The partition absorbs one response per cycle. E+3 above is C0 here.

=====  =======  ================================================================================
stage  edge     work
=====  =======  ================================================================================
C0     C0       input register at the partition boundary
C1     C0+1     context read, in-flight tag compare, data macros read at this edge unless the
                value is in flight or this is the first arrival
C2     C0+2     five macro outputs captured, 218 ps clock to output plus the 10% derate
C3     C0+3     SEC-DED correction, four (72,64) Hsiao codes with check bytes from the 256x32
C4     C0+4     compare-select per 32-bit lane by lane code, with the value of the previous cycle
                forwarded (the one single-cycle loop)
C5     C0+5     check bits encoded, write data registered
C6     C0+6     the five macros capture the write, or the write buffer does when C1 holds the port
=====  =======  ================================================================================

Write-back lands at C0+6, one edge inside the bound of 7. A response costs a read and a
write only when its tag's value is neither in the pipeline nor in the write buffer:

- The first arrival writes without a read. The last arrival writes nothing, moves its
  result into the completion buffer and purges its tag from the write buffer, so a tag is
  never freed with a write pending.
- A response takes the newest value of its tag, found by tag compare at C1. At a gap of
  1, 2 or 3 cycles the value is taken at C4 from C4, C5 or C6. At a gap of 4 to 6 it is
  copied from C6 into the response's own stage registers on the way, and from the write
  buffer at any gap. From a gap of 7 the value is read from the macros.
- An older write is dropped only when a younger response to the same tag has taken its
  value.
- Reads win the port. While the write buffer holds entries every write goes through it,
  and a newer write to a tag replaces that tag's entry, so writes to one tag land in order.
- A double-bit error sets the tag's poison bit at C3. The bit travels with every forwarded
  value, is cleared by the open and is reported in the completion.

The context holds 29 bits a tag in flip-flops (open, started, poison, remaining count 5,
opcode 2, format 3, requester context 16). The lane formats are a copy of the top's,
written over the ``cfg_`` bus.

Memories
--------

==================  ===================  =====  ==================================================
use                 macro                count  organization
==================  ===================  =====  ==================================================
hazard ways         ``fakeram7_256x34``  4      way W, row = set, 34-bit line tag
group table         ``fakeram_256x64``   4      macro m holds entries 4m to 4m+3 of every group
partition data      ``fakeram_256x64``   16     macro d holds value bits 64d+63 to 64d, row = index
partition check     ``fakeram7_256x32``  4      byte d holds the check bits of word d
==================  ===================  =====  ==================================================

The block holds 28 macros. Both tables that the architecture had drawn on the withdrawn
128-bit-wide macro are rebanked on the 256x64 at unchanged latency (Opotiki-AMU rebank
record). Every macro is single-port and sits behind a wrapper (``amu_sram_256x64``,
``amu_sram_256x34``, ``amu_sram_256x32``). Read data is valid in the cycle after an enabled
read. The kit gives a clock to output of 218 ps and setup and hold of 50 ps at every pin,
in one typical view only, so macro paths carry a 10% derate and their figures are
estimates. The chip enable is low in every idle cycle and throughout reset, gated from the
domain's synchronous reset, so a reset never writes a macro and never moves an enable
inside the setup window.

Main sizes and margins
----------------------

Credit loops
~~~~~~~~~~~~

A credit loop is counted in edges from one use of a credit to its next use.

===============  ==================================================================  =====  ======  ========
link             loop                                                                edges  needed  given
===============  ==================================================================  =====  ======  ========
response link    neighbor flit register, our port register, buffer write, pop and    5      5       8
                 credit register, neighbor credit register
ingress          the same, popped when the hazard or the expander takes a flit       5      5       8
member request   our flit register, the neighbor's receiver, our credit register     n+3    n+3     neighbor
completion       as member request                                                   n+3    n+3     neighbor
===============  ==================================================================  =====  ======  ========

Five credits carry one flit per cycle when each flit leaves the buffer two edges after it
arrives. The three spare credits of a response link cover the cycles that a response waits
for the matching or for ``rsp_ready``. The ingress link needs only one flit per cycle at
most, because lookups run every second cycle. On the two links that the block sends on,
n is the number of edges that the neighbor's receiver takes from capturing a flit to
registering its credit, 2 in a receiver built like ours, and the neighbor must offer at
least n+3 credits for one flit per cycle (Opotiki-AMU integration notes).

Partition buffers
~~~~~~~~~~~~~~~~~

``rsp_ready`` falls while the free entries of the write buffer or of the completion
buffer are no more than the responses past the ready point. These are the top's output
register and C0 to C5, which is seven. The partition registers ``rsp_ready``, so its
decision is one edge old and one more response can follow. Each buffer therefore keeps 8
entries free while ready is high, and the depths are 8 plus the entries that normal
traffic holds.

=================  =====  ========  ============================================================
buffer             depth  working   what the working entries cover
=================  =====  ========  ============================================================
write buffer       12     4         interleaved tags that each need a read and a write, one per
                                    two cycles, with writes waiting for idle port cycles
completion buffer  10     2         completions waiting for the completion link in a burst
=================  =====  ========  ============================================================

With fewer working entries, ready falls in ordinary traffic and the interleaved case
drops below one response per two cycles.

Port budgets
~~~~~~~~~~~~

Each budget is the time outside the block, counted from the mean clock arrival at the
port registers. Inside remains the period less the budget and the 35 ps setup uncertainty.
Every port is registered at its edge.

=======================  =====================  =========  ==========  ===================================
link                     ports                  outside    inside      inside path
=======================  =====================  =========  ==========  ===================================
ingress                  ``req_*``              530 ps     611 ps      pin to input register, and credit
                                                                       register to pin
member requests          ``mreq_*``             530 ps     611 ps      flit register to pin, credit in
response links           ``rspK_*``             470 ps     671 ps      pin to port register, credit out
completion               ``cpl_*``              590 ps     551 ps      output register to pin, credit in
ring                     ``ring_*``             8 ns       11.965 ns   40% of the 20 ns ring period
scan and all ports       in ``shift``           4 ns       5.965 ns    40% of the 10 ns shift period
=======================  =====================  =========  ==========  ===================================

The completion output is the tightest, so its register stands at the west edge next to its
pins. The port registers of every link are clocked from the tree branch nearest their edge,
to keep their arrival within 30 ps of the mean.

At the partition boundary every port is registered on both sides except ``rsp_ready`` and
``cpl_ready``. A registered port gives 60% of the period (706 ps) to the top, which carries
the long wire to the lower partitions, and the rest less the uncertainty to the partition.
The two ready signals get half a period (588 ps) on each side. The partition's constraints
and sign-off configuration hold these budgets:

=====================  ============  ======  ==================================================
partition ports        outside       inside  ports
=====================  ============  ======  ==================================================
registered inputs      706 ps (60%)  435 ps  ``rsp_valid``, ``rsp_index``, ``rsp_data``, ``open_*``,
                                             ``cfg_valid``, ``cfg_index``, ``cfg_data``,
                                             ``rst_core_n``, scan inputs, to the input registers
registered outputs     706 ps (60%)  435 ps  ``cpl_*`` but ``cpl_ready``, ``cfg_corrected``,
                                             ``cfg_uncorrected``, ``cfg_stale``, ``scan_out``,
                                             from the output registers
ready signals          588 ps (50%)  553 ps  ``rsp_ready`` out, ``cpl_ready`` in
every port, ``shift``  4 ns (40%)
=====================  ============  ======  ==================================================

The top must meet the complement, register to partition pin within 706 ps less its skew
for inputs and pin to register within 435 ps for outputs. ``rst_core_n`` is the top's
synchronous reset from its second reset flip-flop and is timed as a registered input, so
the partition's reset tree to its 13,208 flip-flops must fit in the 435 ps inside. A local
retiming flip-flop would relieve it. Flat timing across the two levels passes with +133.0 ps
of setup at SS and +10.2 ps of hold at FF (``make flat-timing`` on P4 and T21).

Latencies
~~~~~~~~~

===================================  ==========  ========  ========================================
latency                              bound       planned   measured
===================================  ==========  ========  ========================================
header capture to hazard decision    at most 4   4         4 (``hazard_latency_cycles``)
partition input to write-back        at most 7   6         6 (``writeback_latency_cycles``)
top response path, port to C0        exactly 3   3         3 (``response_path_edges``)           
open to context, before a response   at least 4  4         not measured (follows from the member
                                                           time of 2 cycles)
===================================  ==========  ========  ========================================

The first two figures come from the testbench's latency run at commit f0822f5, with no
contention, taken from the macro models' access records over six atomics. The write-back
figure counts from E+3. From commit fc89ca9 the same run also checks that path: the second
arrival of a probe on each link must read all five data macros exactly 4 edges after the
link captures it (3 edges in the top, 1 in the partition), which gives ``response_path_edges``.

Throughput
~~~~~~~~~~

=================================  ===================  ========  ==================================================
figure                             goal                 measured  traffic shape
=================================  ===================  ========  ==================================================
``member_requests_per_kcycle``     at least 950         1000      sustained workload of 16-member groups on random
                                                                  lines, responses 2 to 20 cycles after each
                                                                  request, counted over 2000 cycles after a warm-up
``responses_per_kcycle``           at least 3800        4000      burst of four atomics allocated back to back, one
                                                                  per partition, each atomic's 16 responses held and
                                                                  then returned on one link back to back, all four
                                                                  links together, counted from the first to the
                                                                  last response, 16 bursts
``responses_spread_per_kcycle``    none, measured       3200      the same four atomics, each link returning
                                                                  AAAABBBBCCCCDDDD (four members of each atomic in
                                                                  turn), 6 bursts, counted at the senders, from the
                                                                  first response sent to the last
interleaved tags                   one per two cycles   506       distinct tags in one partition that each need a
                                                                  read and a write, slowest of the four partitions
=================================  ===================  ========  ==================================================

The measured figures come from the testbench's workload and burst runs at commit f0822f5,
and the interleaved figure from the burst run at commit fc89ca9. There 32 tags of each
partition take their responses in turn on the partition's own link, and every response
reads and writes the data table.

Member requests leave at one per cycle, so responses can exceed one per cycle only for as
long as the members hold them back. The burst figure is therefore counted over the window
of the returned responses and not over a fixed 1000 cycles.

With ``TAGS_PER_BANK`` of 128 a tag's partition is ``{set[1], set[0] ^ way}`` with way 0
or 1, so a set reaches only the two partitions whose bit 1 equals ``set[1]``. Four atomics
on random lines therefore do not always reach four partitions, however the free way
rotates. The burst run chooses its four addresses so that two sets have ``set[1]`` = 0
and two have ``set[1]`` = 1, in the order the rotation needs, and fails if two atomics of
a burst share a partition. Its figures therefore hold for the traffic shape above, not
for four random lines.

The response credits stay shared by the four partitions. In the spread traffic all four
links first serve one partition, so the other partitions' responses wait behind the shared
credits. Separate queues sized for full rate, six entries of 288 bits for each partition
on each link, would hold 16 x 6 x 288 = 27,648 flip-flops, more than all of the top's own
storage. The case therefore stays open with its measured figure of 3200 responses per 1000
cycles against 4000 for the burst (Opotiki-AMU design review, R17).

Tags per bank
~~~~~~~~~~~~~

``TAGS_PER_BANK`` was planned at 256 (1024 tags), to be kept if the partition fit its
outline at 56% and met timing. The first synthesis of the partition at commit 86e36e8
gave 63,284 cells and 16,922 flip-flops at 256 (run P01) and 48,638 cells and 13,208
flip-flops at 128 (run P02), against the plan's 24,000 cells (Partition sizing and
TAGS_PER_BANK record). 128 is the value nearest the planned size, so the design is built
with 128.

At 128, 512 atomics are in flight, the index inside a partition is
``{1'b0, set[7:2], set[0]}``, the context shrinks from 7,424 to 3,712 flip-flops a
partition and a set is full with two atomics. Only hazard ways 0 and 1 are allocated.
Ways 2 and 3 keep their macros and are read on every lookup, but never hold an entry at
this setting. The data macros keep 256 rows, of which rows 0 to 127 are used. Everything
stays correct at 256, and the reference model reads the value from the package.

Clocks and resets
-----------------

==============  ========  =============================================================
clock           period    clocks
==============  ========  =============================================================
``clk_core``    1176 ps   every register and macro of both levels except the ring half
``clk_ring``    20 ns     the ring stage and the ring half of the handshake
shift           10 ns     both clocks, from their own pins
==============  ========  =============================================================

Each reset pin enters a three-stage synchronizer in its own domain (asynchronous clear,
``amu_reset_sync``), then two ordinary flip-flops. Every other flip-flop of the domain
resets synchronously from the second one. Each pin also has a synchronizer of the same
kind in the other domain, which resets only that domain's half of the ring handshake. A
domain therefore enters reset at the third edge after its pin falls. Its first active edge
is the sixth edge after the pin rises, or the seventh after a metastable first stage.

The handshake carries a request toggle from the ring half to the core half and an
acknowledge toggle back, each through a three-stage bit synchronizer (``amu_sync_bit``),
and a started level from the core to the ring. The held command fields stay stable from
one ring cycle before the request toggle flips until the acknowledge comes back, so they
cross without a synchronizer.

=========================  ==================  ==================  =======================
state                      core reset alone    ring reset alone    both together
=========================  ==================  ==================  =======================
atomics, tags, contexts    cleared             kept                cleared
buffers, link state        cleared             kept                cleared
counters                   cleared             kept                cleared
group table, formats       kept                kept                kept
generation bit             flipped             kept                cleared to 0
ring stage                 keeps forwarding    cleared             cleared
held command               answered status 1   dropped             dropped
core half, ring half       both cleared        both cleared        both cleared
response link credits      LINK_START later    continue            LINK_START later
ingress credits            QUIET_CYCLES later  continue            QUIET_CYCLES later
=========================  ==================  ==================  =======================

A core reset leaves member responses in flight, because members are not reset. Three
rules keep them away from new atomics. Ingress credits start only ``QUIET_CYCLES`` after
the release, later than any member may answer (Opotiki-AMU integration notes), so a new
atomic cannot reuse a tag while an old response is still on its way. The generation bit in
every request and response differs across one core reset, and the crossbar drops an old
one with its credit returned. A partition drops a response to a tag that is not open and
counts it as stale. After two core resets the generation bit is back to its old value,
which is why the quiet window is needed as well.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each side of the handshake compares the other side's toggle, seen through its bit
synchronizer, with its own copy, which reset clears to 0. A side must not leave reset while
its synchronizer still shows a toggle from before the reset, or it would start a stale
command or an all-zero one. The slow case is a toggle held in the ring domain, for either
reset:

- The ring half's synchronizer of the pin clears at once, and its two flip-flops pass the
  reset on, so the toggle is cleared at the third ring edge, at most 3 x 20 = 60 ns after
  the pin falls.
- The cleared toggle needs 3 more core edges (3.5 ns) to reach the core half's compare.
- The core half's first active edge is the sixth core edge after the pin rises, at least
  5 x 1.176 = 5.9 ns later.

So the pin must stay low for at least 60 + 3.5 - 5.9 = 57.6 ns. The reverse direction is
met with any length, because the ring half's first active edge comes at least 100 ns
after the pin rises, later than any core toggle can settle. The core domain itself needs
three core edges, and the pipelines, credit counters and ``QUIET_CYCLES`` window restart
from the release whatever the length. The specification sets 80 ns, four ring periods, for both resets, which
leaves one ring period of margin. Both clocks must run while a reset is low.

Scan
----

Every flip-flop is a mux-D scan flip-flop except the three stages of each reset
synchronizer. Chains stay within one clock domain. The partition has four chains on its
own scan ports. The top has 17, and chain 4P+C runs through a segment of the top's own
core flip-flops and then chain C of partition P. Chain 16 holds the ring domain. The RTL
leaves the scan inputs unused and drives the scan outputs low, and the flow swaps and
stitches the flip-flops by location after a first global placement.

================================  ========================  =========================
chain                             flip-flops (estimate)     shift time at 100 MHz
================================  ========================  =========================
partition chain                   about 3,300               33 us
top chain 0 to 15                 about 1,100 + 3,300       44 us
top chain 16 (ring)               about 300                 3 us
================================  ========================  =========================

The counts divide the synthesized flip-flops (13,208 a partition in P02, 18,171 of the
top's own in P05) evenly over the chains, and the ring domain's count is an estimate from
its storage. The chains' real lengths are not yet measured from the stitched netlists.
Clock gates take ``scan_en`` or ``test_mode`` on their enable override, and ``scan_en``
gets its own buffer tree. Configuration is undefined after a scan test, as after power-up.

Cells
-----

Flip-flops and clock buffers use RVT or LVT cells. SLVT cells go only where a path needs
them, and stay within 35% of the cells at each level. Clock gates (``amu_clock_gate``)
stand only on the entries of the link buffers, which are large and each written at most
once per buffer round. Every other register loads through its own enable.

Floorplan
---------

Outline
~~~~~~~

Both levels start at 56% utilization, counted as cells plus macros over the core area,
with the partition outlines counted as macros at the top. Each flip-flop is counted at the
area of its scan twin, because scan flip-flops are swapped in after the floorplan. The
plan estimate used 0.3645 um2 for a scan flip-flop (``SDFHx1``), 0.09 um2 for the mean of
other cells, 702.24 um2 for a 256x64, 375.06 um2 for a 256x34 and 351.12 um2 for a 256x32.
The outline below is derived from the synthesized netlists at commit 86e36e8. It was fixed
at the RTL freeze (commit ``f0822f5``) and has not changed since.

=================================  ================  =========================  =====
quantity                           plan estimate     measured or derived        run
=================================  ================  =========================  =====
partition cells                    24,000            48,638                     P02
partition flip-flops               11,500            13,208                     P02
partition cell area, synthesized   5,317 um2         7,274 um2                  P02
partition cell area, counted       5,317 um2         8,237 um2                  P06
partition macros                   3,160 um2         3,160 um2
partition core at 56%              15,137 um2        20,351 um2
partition core                     123.0 x 123.0     142.7 x 142.8 um           P06
partition die                                        143.7 x 143.9 um           P06
top own cells                      18,000            47,667                     P05
top own flip-flops                 not given         18,171                     P05
top own cell area, synthesized     3,988 um2         8,279 um2                  P05
top own cell area, counted         3,988 um2         9,604 um2                  P05
top macros                         4,309 um2         4,309 um2
four partitions at their die       60,516 um2        82,747 um2                 P06
top core at 56%                    122,938 um2       172,607 um2
top core at 1.6:1                  277.2 x 443.5     328.5 x 525.7 um           P05
top die                                              332.8 x 530.0 um, 1.60     P05
utilization, counted               56%               56% at both levels         P05, P06
channels between partitions        10 um or less     8.6 to 8.7 um              P05
=================================  ================  =========================  =====

The counted cell areas are read from the floorplan step's outline report, which gives
exactly the dies of P05 and P06. The run records do not list them. The cores follow from
them: (8,237 + 3,160) / 0.56 = 20,351 um2 for the partition, a square of 142.7 um rounded
up to whole sites and rows, and (9,604 + 4,309 + 82,747) / 0.56 = 172,607 um2 for the top,
328.5 um wide at 1.6:1. The dies add a margin of 0.54 um and 2.16 um. The top's own
flip-flops include the 12 stages of the four reset synchronizers, which are not scan
flip-flops. The placed figures (52,887 partition cells and 58,580 top cells after repair)
are in the placement records.

The partition has 2.0 times the plan's cell estimate and the top's own logic 2.6 times, so
the requirement's total of about 114,000 cells is not reached. The plan's estimate counted
the context and the pipeline but left out most of the two partition buffers, whose depths
follow from the ready rule ("Partition buffers" above), and the context's read multiplexers
make up most of the remaining logic. The storage count below, made at 256 tags, gave 16,850
partition flip-flops, and the synthesis at 256 (P01) gave 16,922. At 128 the context drops
by 3,712, which leaves about 13,100 against the 13,208 of P02.

======================================  ============  ========================================
partition storage at 256 tags           flip-flops    from
======================================  ============  ========================================
context                                 7,424         256 tags x 29 bits
pipeline C0 to C6                       2,851         value, data, check and control per stage
write buffer                            3,564         12 entries x 297 bits
completion buffer                       2,820         10 entries x 282 bits
lane formats                            128           8 formats x 16 bits
input registers, ready, pulses          60
======================================  ============  ========================================

The top's own storage is led by the four link buffers (8,448), the ingress buffer (2,152),
the four partition output registers and link port registers (2,132), the completion inputs
(1,128) and the hazard valid bits (1,024), about 18,700 flip-flops in the plan's count
against the 18,171 of P05.

Top arrangement
~~~~~~~~~~~~~~~

The top is taller than wide, 1.60:1 at the measured outline. The four partitions fill the
south in two columns and two rows, all unrotated, with plain channels of 8.64 um between
them and 5.4 um gaps below and above them. All of the top's own logic stands in the north
band above them. At the measured outline the band is about 218 um high (525.7 um of core
less two partitions, one channel and the two gaps):

- Ingress and completion registers at the west edge, next to their pins.
- The four hazard ways in one column beside them, mirrored so that their pins face east
  to the compare and allocation logic.
- The expander and the four group table macros in one column towards the east edge, pins
  facing east to the expander and the member request registers, and the member request
  and response link registers at the east edge.
- The link buffers, the matching and the completion arbiter above the partitions, each
  partition's output register above its column.
- The ring unit at the north edge centre.

A column of four macros is 184 um with 5.4 um between macros, which fits the band at the
measured outline (at the plan estimate it did not, and the macros were to stand in pairs).
Every macro keeps a halo, and a soft keep-out of 3.24 um along its pin edge leaves room for
hold buffers at each input. A soft keep-out over the partitions and channels holds the
top's logic in the band during global placement (Top placement record).

The band is about 15% full (P05). The top's outline follows from the partitions and the
1.6 ratio, not from the top's own logic: 56% counted over the whole core with the
partitions as full blocks leaves almost all of the free area above them. The logic crowds
along the band's lower edge, next to the partitions. The upper partitions face the north band with
their north edges. The lower pair is reached through the channel between the rows, over
the upper pair on M6 and M7, about 620 wires each.

=======  ==================================================================  ======
edge     top-level ports                                                     pins
=======  ==================================================================  ======
west     ``req_valid``, ``req_flit``, ``req_credit``, ``cpl_valid``,          548
         ``cpl_flit``, ``cpl_credit``, within the north band
east     ``mreq_*``, ``rsp0_*`` to ``rsp3_*``, within the north band          1,482
north    ``clk_core`` at the centre, ``ring_in_*``, ``ring_out_*``,          165
         ``clk_ring``, ``rst_ring_n``
south    ``rst_core_n`` at the centre, ``scan_en``, ``test_mode``,            37
         ``scan_in``, ``scan_out``
=======  ==================================================================  ======

Pins on the west and east edges use M4 and M6, pins on the north and south edges M5 and
M7. The east edge holds 1,482 pins in the band less 5 um at each end, about 216 um, a pitch
of about 0.15 um, against 0.048 um for M4 and 0.064 um for M6. The order of the pins for the crossbar neighbors is written by
the flow (Opotiki-AMU integration notes).

Partition arrangement
~~~~~~~~~~~~~~~~~~~~~

The partition is near square. Its pins are all on its north edge on M5, about 620 of them:
``clk_core`` at the centre, ``rst_core_n`` and the scan ports beside it, ``rsp_`` and
``open_`` on the east half and ``cpl_`` and ``cfg_`` on the west half. Data macros 0 and 1
stand in a column at the west edge, mirrored so that their pins face east, and data macros
2 and 3 in a column at the east edge with their pins facing west, both columns from the
south edge. The check macro stands just west of the middle of the south edge, mirrored so
that its pins face the correction logic. The context, the pipeline and the buffers fill the area
between the columns, with the correction and encode logic next to the macro pins.

Layers
~~~~~~

==========  ========================  =============================================
level       signal layers             supply
==========  ========================  =============================================
partition   M1 to M5                  M1 and M2 rails, M5 straps as supply pins
top         M1 to M7                  M1, M2 rails and M5 straps in the band, M8 and M9 mesh
==========  ========================  =============================================

The macros block M1 to M4, so inside a partition only M5 crosses them.

Clock plan
----------

``clk_core`` enters at the middle of the north edge, above the band that holds nearly all of
the top's registers, and runs south in a trunk along the channel between the partition
columns, with a repeater every 100 um or less and other logic kept out of the channel. The
root of the band's tree branches off at the repeater nearest the middle of the band. The
trunk goes on to the upper pair's tap at the foot of the band and ends in the lower pair's
tap in the channel between the rows, so the band and both pairs share the trunk down to the
band's root. The partitions' clock pins sit at the middle of their north edges, so each tap
reaches its two pins over the same length. The band's tree clocks the top's registers. The
eight top-level macros take their clock from that register tree and are balanced with the
registers, with no separate macro tree.

The lower pair is the farthest from the pin, and with the partition's own latency of about
241 ps (slow corner) its registers set the insertion delay: the band's root is delayed until
the band's port registers meet them. An entry at the south edge, as first planned, put 230 um
of trunk ahead of the band instead, and the band's tree (eleven levels, padded to match the
clock-gated branches) took the top's registers to about 640 ps. Because the port budgets are
counted from the mean register arrival with the full 5% derate on both clock paths, every
picosecond of insertion adds about a tenth of a picosecond of hold requirement at the ports
(runs, "Top clock and hold repair").

Each partition's internal latency, from its clock pin to its registers, is read from its
timing view once its own tree is built, as the middle of the view's earliest and latest
clock tree paths. Each tap is padded with delay buffers until the partitions' port registers
lie where the port registers of both levels stay nearest their common mean: the flow takes
the top's port registers as it clocks them and the spread of the partition's port registers,
which the partition's views step writes, first on a global route of the top at the tree step,
then once more on the routed and extracted top. Port registers hang on the branch nearest
their edge. The tree is built to meet the specification's clock slew limit at the slow
corner.

``clk_ring`` enters at the north edge and drives a small tree for ``amu_ring`` and its half
of the handshake. The two clocks are asynchronous and are timed apart except for the
crossings of the handshake, which carry a bounded delay. In ``shift`` each clock uses the
same tree at 100 MHz.

Power grid and IR drop
----------------------

Each rail may drop at most 3% of the supply in all. The drops of the levels add, so the
partition gets 1.0% from its M5 supply pins to its cells, and the top gets 2.0% from its
sources on M9 to the partition pins and to its own cells.

===================  ===========================  ==========================================
level                grid                         macro power
===================  ===========================  ==========================================
partition            M1 and M2 rails on every      4 x 2 mW + 1.5 mW = 9.5 mW
                     row, M5 straps every 5.4 um
top, north band      as the partition, M5 straps   4 x 2 mW + 4 x 1.5 mW = 14 mW
                     tied to M8 through M6, M7
top, whole die       M7 straps every 10.8 um;      4 x 9.5 mW for the partitions
                     M8 and M9 mesh of 1.8 um
                     straps every 5.6 um a net
                     pair, tied down to every
                     partition's M5 through M6
===================  ===========================  ==========================================

The macros draw 52 mW in all. The logic's power comes from the sustained workload's
activity on the final netlist. The M5 straps cross the macros, which take their supply
from their M4 pins below.

At the top, the partitions' current (each partition's power from its own recorded sign-off
run, 41.5 mW) reaches them from the M8 and M9 mesh through M7 and M6. The first mesh (1.6 um
straps every 21.6 um) dropped 2.8% of the slow corner's supply with that current in the
layout's own estimate, where the partitions had counted as drawing nothing; straps near the
deck's widest (2 um) every 5.6 um, and M7 every 10.8 um, bring it to 1.3% (runs record, top
route, T12). The hazard ways' supply pins are the worst points.

The sign-off command's solver draws each partition's current from the midpoint of each of its
M5 supply straps. Three M6 pairs (VSS and VDD alternating) cross each row of partitions at that
midpoint, so that each net has V5 vias within a micron of it; with them the partitions' points
drop 1.47% on VDD and 1.40% on VSS in the sign-off run, against 3.43% and 3.36% without (runs
record, top sign-off, T20 against T19).

The bump plan is given as sources on M9. One VDD and one VSS source stand in every 40 um
by 40 um tile of the die, VDD at the tile's centre and VSS at its corner, each on the
nearest M9 strap of its net. At the plan estimate that is 7 x 11 sources for each net.

Measured figures
----------------

Figures measured so far, with the run that made them. The P, S and T runs are listed in the
runs table, and the bench runs are the testbench's runs at the commit given.

========================================  ==============================================  ====================
figure                                    measured                                        run
========================================  ==============================================  ====================
cells, partition                          48,638 synthesized, 52,887 placed               P02, P06
flip-flops, partition                     13,208                                          P02
cells, top's own                          47,667 synthesized, 58,580 placed               P05
flip-flops, top's own                     18,171                                          P05
outline, partition                        die 143.7 x 143.9 um, 56% counted               P06
outline, top                              die 332.8 x 530.0 um, 1.60, 56% counted         P05
SLVT share, placed                        2.6% partition, 3.3% top                        P06, P05
setup, placed with ideal clocks (SS)      +61.1 ps partition, +34.4 ps top                P06, P05
hold, placed with ideal clocks            +9.7 ps partition, +21.0 ps top (indicative)    P06, P05
shift mode, placed                        +5.5 ns partition, +538 ps top                  P06, P05
hazard and write-back latency             4 and 6 cycles                                  bench latency, f0822f5
member requests per 1000 cycles           1000                                            bench workload, f0822f5
responses per 1000 cycles, burst          4000                                            bench burst, f0822f5
responses per 1000 cycles, spread         3200                                            bench burst, f0822f5
responses per 1000 cycles, interleaved    506, slowest partition                          bench burst, fc89ca9
credit loops, member request and          3 edges with n = 0; 96 member requests in 96    bench backpressure,
completion                                cycles with 5 credits and n = 2                 S20
ingress flits per 1000 cycles, groups of  1000, no idle member request cycle between      bench backpressure,
one and two members                       two-member atomics                              S20
clock at the top's registers              446.3 ps at SS, 266.4 ps at FF, skew 32.7 ps    S20
clock skew, partition                     8.6 ps                                          S19
clock pin slew at TT                      30.7 ps partition, 37.9 ps top                  S19, S20
setup with real clocks (SS)               +143.6 ps partition, +144.4 ps top              S19, S20
hold with real clocks                     partition +40.7 ps SS, +12.7 ps FF; top         S19, S20
                                          +26.6 ps SS, +10.2 ps FF
routing and DRC                           no overflow, 0 DRC violations at both levels    P4, T21, S19, S20
antennas                                  sign-off's antenna group not applicable         S19, S20
power at TT, bench activity               41.4 mW partition, 223.8 mW whole block         S19, S20
static IR drop, VDD and VSS               partition 0.21% and 0.21%, top 1.47% and 1.40%  S19, S20
========================================  ==============================================  ====================

Not yet measured:

========================================  ==================================================
figure                                    source
========================================  ==================================================
scan chain lengths                        the stitched netlists
========================================  ==================================================
