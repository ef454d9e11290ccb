Opotiki-AMU design review
=========================

The plan was reviewed before design work by working concrete cases through it, and each
finding below was shown with its failing case. Findings R1 to R11 come from that review.
The plan was amended, and a second review of the amended plan gave R12 to R17 (S1 to S6 in earlier
commits; the S names now belong to the sign-off runs). Each fix is
part of Opotiki-AMU plan and Opotiki-AMU interface. Bench runs are named as in the
testbench (``make bench``), model runs as ``make model`` names them (Opotiki-AMU protocol
models), and P runs as in the runs table. Where a run covers only part of a case, the row
says which part is not exercised.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 29 19

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Tag T, max, values 9, 3 and 5, two cycles apart. The second skips its read because
       the first is in flight, but only the previous cycle's value was forwarded, and the
       first's write was dropped. The result is 5, not 9, and gaps of 2 to 5 all fail.
     - high
     - Forwarding by tag compare from C4, C5, C6 and the write buffer, youngest first, at
       every gap. An older write is dropped only after a younger response took its value.
     - forwarding run (one tag at every gap from 1 to 7 cycles, on one link and on two
       links in turn), model runs ``amu_pipeline`` and ``amu_pipeline_threshold``
   * - R2
     - Distinct tags, one per cycle, each needing a read and a write. Every write meets a
       read, a 4-entry write buffer fills, and the responses already past the ready point
       lose three writes. A completion lost the same way leaks its tag until ingress stops.
     - high
     - ``rsp_ready`` falls while free entries are no more than the responses past the
       ready point. The buffers are sized from that count (12 and 10 entries).
     - backpressure run (96 distinct tags of three members interleaved over four links,
       two completion credits, completion link held off 2,000 cycles, then the same lines
       again), model run ``amu_pipeline_threshold``, burst run (32 tags a partition
       interleaved at full rate, each response reading and writing the data table,
       ``interleaved_responses_per_kcycle`` 506 in the slowest partition at commit
       fc89ca9, bar 500)
   * - R3
     - Tag T, max, values 3, 9 and 5. The 3 waits in the write buffer, 9 is written
       directly in an idle cycle, then the buffer drains 3 over 9 and the third response
       reads 3.
     - high
     - While the buffer holds entries every write goes through it, a newer write replaces
       its tag's entry, and the last arrival purges its tag.
     - model run ``amu_pipeline``, forwarding run (two tags a partition interleaved at
       random gaps of 0 to 3 cycles, so reads of one tag hold the port while the other's
       writes queue)
   * - R4
     - Atomic A has responses outstanding on tag {s,0} when the core reset pulses. After
       release atomic B takes the same tag, counts A's late responses and completes early
       with A's data. Credits also broke with unreset link partners.
     - high
     - Link far ends reset with ``rst_core_n``. A generation bit in request and response
       headers flips on each core reset, and old responses are dropped and credited.
     - core_reset run (core reset in mid-traffic with responses held, old responses
       returned after the release and dropped, a response of the other generation sent to
       every reopened tag, link ends released up to 8 cycles apart), model run
       ``amu_messages``
   * - R5
     - After an odd number of ring commands both toggles are 1. A core reset alone clears
       the core's copy and the core runs the old command again. A ring reset alone makes
       the core run an all-zero command.
     - high
     - Each reset also resets the other domain's half, neither half starts before the
       other's release has passed its synchronizer, and a pending command is answered with
       the reset status and never run later.
     - ring run (each reset alone at 80 ns, 0 to 9 ring cycles into a command, then the
       word read back), resets run (a command in flight at each reset). Not in a model.
   * - R6
     - A 16-member atomic whose second arrival reads a row with a double-bit error. C4
       combines it, C5 encodes fresh check bits, and the completion reports good status
       with wrong data.
     - high
     - A sticky poison bit per tag, set at C3, carried on every forwarding path, cleared
       by the open and reported in the completion.
     - ecc run (single errors in a value or check bit, double errors in one word, injected
       before a middle arrival reads the row, later arrivals at gaps of 1 to 7 and 40
       cycles, then later atomics to the same set checked for cleared poison)
   * - R7
     - The response credit loop is 5 cycles, so 4 credits carry 0.8 flit per cycle on a
       link, 3,200 responses per 1,000 cycles against the goal of 3,800.
     - high
     - The loop is counted in the plan and each link gets 8 credits, 5 for the loop and 3
       of slack.
     - burst run, ``responses_per_kcycle`` 4000 at commit f0822f5, latency run (response
       path of exactly 3 edges asserted on every link, ``response_path_edges`` 3)
   * - R8
     - Four 16-member atomics return together, four members on each link in member order.
       With one queue per link all four heads wait for partition 0 and 64 responses take
       55 cycles. With the partition from ``set[1:0]``, four random lines reach four
       partitions only 9% of the time.
     - medium
     - One queue per partition in each link buffer. The partition is ``way ^ set[1:0]``,
       with the free way chosen to rotate partitions.
     - every run (the reference model checks the partition rotation at each allocation),
       burst run. The burst run does not use random lines. With ``TAGS_PER_BANK`` of 128 a
       set reaches only partitions ``{set[1], set[0] ^ way}``, so it chooses its four
       addresses to land in four partitions (see below).
   * - R9
     - Format 2 loaded as float32. A core reset alone kept the group table but reset the
       formats to unsigned, so min(-1.0, 2.0) returned 2.0 without any sign of it.
     - medium
     - Configuration is never reset, and is undefined after power-up until loaded.
     - core_reset run (formats read back after a core reset, then float32 and keep-first
       formats in traffic checked against the reference model)
   * - R10
     - 32-byte atomics need 43 bits of line address, but set and stored bits give 42. Two
       lines alias and are serialized falsely, and a model that compares full lines
       disagrees with the RTL.
     - medium
     - The hazard works on 64-byte lines (address bits 47:6). The two halves of a line are
       serialized by design, and the model does the same.
     - hazard run (halves of one line serialized, with a later atomic held behind them,
       lines that differ only in stored bits not serialized)
   * - R11
     - Counted storage gives about 11,500 flip-flops a partition, 59% of a 120 um square
       with the macros, and a logic spine between the columns would be 54% full before
       clock and hold buffers.
     - medium
     - Outlines re-derived from the first synthesis. All top logic in the north band,
       partitions 2x2 with plain channels of 10 um or less and ports on their north edges.
     - runs P01 and P02 (13,208 flip-flops a partition at 128 tags), P05 and P06 (dies of
       143.7 x 143.9 um and 332.8 x 530.0 um at 56%, channels 8.6 to 8.7 um). Cells stay
       at 2.0 times the plan's estimate in the partition and 2.6 times at the top.
   * - R12
     - The reset synchronizer's output fell as soon as the pin did, anywhere in the cycle,
       and drove every synchronous reset and the macro enable gating untimed. Flip-flops
       could enter reset at different edges, and an enable could fall inside a macro's
       setup window during a write.
     - high
     - Three-stage synchronizer, then two ordinary flip-flops, in each domain. Every other
       flip-flop resets from the second, and macro enables, format writes and the
       generation bit are gated from it.
     - resets run (each reset alone and both together at 80 ns in mid-traffic, three times
       each, no macro access after the reset takes hold, starting from random initial
       values), four-state run under ``make bench-4state`` (from unknown flip-flops, a
       core reset in traffic)
   * - R13
     - A group with no valid entry has a member count of zero. No request leaves and no
       response arrives, so the tag and its hazard entry are never freed and every later
       atomic to the line waits for ever.
     - high
     - An error completion with status 4 frees the tag and the hazard entry, with no open
       and no member request.
     - malformed run (an empty group held behind an atomic to its line, then answered with
       status 4, empty groups among random traffic, and a valid atomic right behind one
       or two empty groups on its line, decided after the error completion and within
       the hazard bound below)
   * - R14
     - A receiver returned its initial credits right after its own release. Where the
       link's far end left reset a few cycles later, those credits were lost and the link
       ran short of credits for good.
     - high
     - Each credit receiver waits ``LINK_START`` cycles after its release. Integration
       keeps both ends of a link within ``RELEASE_SKEW``.
     - resets and core_reset runs (each link end released at a random skew of up to 8
       cycles either way, then the idle credit count of every link checked)
   * - R15
     - The 64-bit member request header had to hold tag, generation bit, opcode, port and a
       48-bit address, 65 bits, and had no room for the lane format that the member needs
       to apply the atomic.
     - medium
     - A 63-bit header with the format index and address bits 47:5. Ingress answers an
       address that is not 32-byte aligned with status 3, and members hold the same
       format table.
     - malformed run (status 3, each fault alone and together), every run (the reference
       model checks every member request field, the format index among them, the bench's
       members apply each request to their own words by its format, and every word is
       checked against the reference model after the traffic), lanes run (min, max and
       first arrival of 0xffffffff against 5 under unsigned, signed, float32 and mixed
       formats, checked on both member words and on the result, then traffic under all
       eight formats that comes back to the same member words)
   * - R16
     - Two core resets pass while a slow member holds a response. The generation bit is
       back to its old value, a new atomic holds the tag, and the old response combines
       into it.
     - high
     - ``MEMBER_TIMEOUT`` required of integration, ingress credits only ``QUIET_CYCLES``
       after every core reset, the generation bit cleared when both resets meet, and a
       response to a tag that is not open dropped and counted as stale.
     - core_reset run (two core resets 150 cycles apart before a slow member answers, the
       old responses dropped, no ingress credit before ``QUIET_CYCLES``), resets run
       (both resets together with the generation bit at 0, the old responses returned
       inside the quiet window and dropped), model run ``amu_messages``
   * - R17
     - Response credits are shared by the partitions. With each link returning
       AAAABBBBCCCCDDDD, all four links first serve partition A, and the responses for B,
       C and D wait in the shared entries although their partitions are idle.
     - medium
     - None. Separate queues sized for full rate would cost about 27,600 flip-flops. The
       case stays open with its measured figure.
     - burst run, ``responses_spread_per_kcycle`` 3200 at commit f0822f5

Disposition
-----------

R1 to R11 are fixed as the table states. R11's outlines are derived again from the first
synthesis, but the cells stay at 2.0 times the plan's estimate in the partition and 2.6
times at the top, so the requirement's total of about 114,000 cells is not reached.

Of the second review, R12 to R16 are fixed in the RTL and the specification. R17 is open. The
burst run at commit f0822f5 absorbs 3200 responses per 1000 cycles in the spread traffic,
against 4000 in the burst shape. Separate per-partition queues sized for full rate would
hold about 27,600 flip-flops, more than all of the top's own storage, so the credits stay
shared.

With ``TAGS_PER_BANK`` of 128 only hazard ways 0 and 1 are allocated, so a set reaches only
the two partitions ``{set[1], set[0] ^ way}``, and four atomics on random lines do not
always reach four partitions. The burst run therefore chooses its addresses so that its
four atomics land in four partitions, and fails if two share one. Hazard ways 2 and 3 keep
their macros and are read on every lookup, but never hold an entry at this setting. No
bench run is made with ``TAGS_PER_BANK`` of 256.

The hazard run covers the model findings ``HAZ-1`` to ``HAZ-5``. It sends two and three
headers to one line two edges apart, moves the freeing completion from 3 edges before to
8 after the header of an atomic held by its line or by a full set, with headers to the
same line and to another set right behind it, and frees one way at every edge from 2
before to 2 after the write of an insert into the other way. Every decision is checked
to come after the freeing completion and no later than 4 edges after its header or 2
edges after the freeing completion, whichever is later.
