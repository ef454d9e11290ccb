Protocol models
===============

Three Murphi models check the protocol of Opotiki-AMU before its RTL. The message model
follows one atomic from the ingress link to its completion across core resets. The
pipeline model runs the collection partition cycle by cycle, with its context table,
write buffer and completion buffer. The hazard model runs the hazard table's lookup
pipeline cycle by cycle, with its insert bypass and the frees that completions send. All
three run under ``make model`` with the Rumur checker (Debian package ``rumur``). The
generated C is compiled with ``-O2 -mcx16`` and every run has a limit of 300 seconds. A
run fails on any assertion, invariant, liveness failure, stuck state or time-out.
``make model`` is not part of CI.

Results
-------

Run on 4 threads.

========================  ==========  ===========  ========  =======
run                       states      rules fired  time (s)  result
========================  ==========  ===========  ========  =======
amu_messages              440,246     2,351,796    26        no error
amu_pipeline              2,177,321   8,204,126    56        no error
amu_pipeline_threshold    2,490,353   7,929,742    49        no error
amu_hazard                15,316      68,634       under 1   no error
amu_hazard_one_set        3,604       13,174       under 1   no error
========================  ==========  ===========  ========  =======

``amu_pipeline_threshold`` is ``model/amu_pipeline.m`` with four constants changed by
``make model`` (three tags, at most two responses an atomic, write buffer and completion
buffer of three entries each), so that the ready threshold binds. ``amu_hazard_one_set``
is ``model/amu_hazard.m`` with one set instead of two (see below).

Message model
-------------

``model/amu_messages.m`` holds one hazard set of 2 ways, 3 lines in that set, 3 atomics,
2 members and up to 2 core resets. With one set a tag is a way and each partition owns
one tag. Every credit link is kept with small counts (ingress 1, member requests 1,
responses 2 on one shared link, completions 1).

The model contains:

* the requester, which sends an atomic to any line with 0, 1 or 2 members when it holds
  an ingress credit;
* the ingress buffer, and a hazard stage that holds an atomic on the same line or a full
  set while every later atomic waits behind it;
* allocation of the free way whose partition follows the last allocation;
* the expander, which writes the open with the first member request, sends members in
  order, and answers an empty group with an error completion;
* members that answer in any order, and a switch that keeps requests and responses
  across a core reset;
* the crossbar drop of a response with the wrong generation bit and the partition drop of
  a response to a tag that is not open;
* the completion link, whose acceptance frees the tag and the hazard entry;
* core reset alone and both resets together, the link start and the quiet window.

Checks:

* ownership: at most one valid way per line, a valid way is owned by exactly the atomic
  that holds its tag, an open context belongs to that atomic, and there is one message
  per member of an atomic;
* data: a response combines only into its own atomic, never twice, never from before a
  reset, and a completion carries exactly its members' responses;
* order: atomics to one line complete in arrival order, and a completion never frees a
  tag that it does not own or whose context is still open;
* credits: no buffer receives more flits than its credits and no sender holds more
  credits than the link gives;
* deadlock: no state is stuck, and from every state with no resets left every atomic
  drains and the block returns to idle. A rule that gives up the remaining resets lets
  this check see every state.

Decisions taken while writing the model:

* A core reset clears both ends of every link, so flits in the block's link buffers and in the
  neighbors' link buffers are lost. Members and the switch keep theirs, and their answers
  arrive later.
* The member response time of the interface specification (from the request launch to
  the capture of the response, at most ``MEMBER_TIMEOUT``) is taken as the guarantee that
  no response from before a reset is left when ``QUIET_CYCLES`` ends. The model ends the
  quiet window only when no such response is left.
* A context closes when its last arrival is combined. A later response to that tag is
  dropped as stale.
* The open is written in the same step as the first member request. The interface
  specification gives the margin of at least 4 cycles that this stands for.

Findings:

* ``MSG-1``. Both resets together while the generation bit is 0 leave the bit at 0. A
  response from before the reset then matches the generation of a new atomic on the same
  tag. Without the quiet window the model combines it into the new atomic (1 reset, 18
  steps). The quiet window alone prevents it. The resets run covers it at its start and
  at its end. It asserts both resets in mid-traffic with the generation bit at 0, returns
  the old responses within 850 cycles of the release, so inside the quiet window, and
  checks that each is dropped and counted as stale and that the first atomics on the
  reopened tags complete with their own values.
* ``MSG-2``. Two core resets inside one quiet window bring the generation bit back to its
  old value. Without the quiet window, which restarts at the second reset, an old
  response combines into a new atomic (2 resets, 19 steps). The core_reset run covers it:
  two core resets 150 cycles apart while a member holds six responses, which return 300
  to 400 cycles after the second release and must be dropped and counted as stale.
  Earlier in that run new atomics go to the lines of the discarded ones, each with a
  response of the other generation sent to its tag, and complete with their own values.
* With the quiet window in place, the model passes with the generation check removed,
  because every old response meets a tag that is not open. The generation bit still
  covers one core reset if a member breaks ``MEMBER_TIMEOUT``. The design keeps both.
* The model without the quiet window and with one core reset alone ran past the limit, so
  there is no result for that case.

Pipeline model
--------------

``model/amu_pipeline.m`` is one rule that makes one ``clk_core`` cycle. It holds the top's
output register, C0 to C6, the context of 2 tags, the data macro contents of each tag,
a write buffer of 12 entries and a completion buffer of 10, and the registered
``rsp_ready``. In each cycle the environment may launch one response (when
``rsp_ready`` is high, to an open tag with responses left), open a free tag with 1 to 3
members, and raise ``cpl_ready``. Values are 0 or 1 and combine by max. No control
decision reads a value, so two values show every lost or stale value.

Stages as modelled:

=====  =============================================================================
stage  work in the model
=====  =============================================================================
C1     context read and arrival count, in-flight compare against C2 to C6 and the write
       buffer, macro read when nothing matches and this is not the first arrival,
       capture of the value in C6, or else in the write buffer
C2     read data, or capture of the value in C6
C3     capture of the value in C5, or else in C6
C4     combine, with the result of the previous cycle (now in C5) taken first
C5     write data registered
C6     direct write when the write buffer is empty and C1 does not read, else into the
       write buffer; the last arrival moves its result into the completion buffer and
       purges its tag from the write buffer
=====  =============================================================================

The write buffer drains its oldest entry in every cycle in which C1 does not read.
``rsp_ready`` is registered. It is high in the next cycle while each buffer has more free
entries than one plus the responses in the top's register and C0 to C5.

Checks:

* data: every combine at C4 uses exactly the combine of the earlier responses of its
  atomic, and every completion equals the combine of all its responses;
* order: a write of an atomic never lands after a newer write of the same atomic, and no
  write lands after its tag was freed;
* overflow: neither buffer is written when full, and the write buffer holds one entry a
  tag;
* lost completion: an atomic whose responses have all passed C1 has its completion in
  the pipeline or in the completion buffer;
* deadlock: from every state both buffers can drain.

Decisions taken while writing the model:

* The forwarded value rides in the read-data register of a response that skipped its
  read. It is captured from C6 at C1 and C2 and from C5 or C6 at C3, a younger capture
  replacing an older one, and C4 takes the previous cycle's result first.
* A drain and a C6 write to the same tag in one cycle are both done. The drain writes the
  old value to the macros and the C6 write takes a new entry, so the writes land in order.
* The context closes at the last arrival's C1. The top may open the tag again only from
  the cycle after its completion leaves.

Findings:

* ``PIPE-1``. If a response is compared for forwarding only at C3 and C4, the cases of
  gap 4 and 5 lose their value: the earlier response writes the macros directly at C6
  while the later one has already skipped its read at C1, and at C3 the value is no longer
  in the pipeline. The model finds it with one tag of 3 members at gaps 4 and 1 (14
  cycles). The capture at C1 and C2 closes it. The forwarding run covers it: one tag at
  every gap from 1 to 7 cycles (16 members on one link, and 9 members on two links in
  turn), checked against the reference model. The write buffer held busy by reads of
  other tags is covered only at random gaps of 0 to 3 cycles, not at every gap.
* ``PIPE-2``. A ready decision made from the current cycle, counting the top's register
  and C0 to C5, lets the completion buffer overflow. The completion moved in at C6 in the
  cycle of the decision is not counted. With buffers of two and ``cpl_ready`` low, three
  tags of one member each are enough: two responses back to back, and a third launched
  while the first is in C6. The third completion finds a full buffer (18 cycles).
  The registered ``rsp_ready`` with one spare entry, as the plan states, passes at every
  depth that was run (three entries in the threshold run). The backpressure run covers it
  with 96 distinct tags of three members, the completion link held off for 2,000 cycles
  with two credits, and the same lines sent again afterwards, so that every completion
  must leave and every tag return. It uses three-member tags and sends on each link in
  60% of cycles, not single-member tags at the full rate.

Hazard model
------------

``model/amu_hazard.m`` is one rule that makes one ``clk_core`` cycle of ``amu_hazard``. It
holds the header offered by ingress, the lookup stage with the way macro output, the
compare stage, the decision register, the partition of the last allocation, the valid
bits in flip-flops and the line tags in the way macros. The table has two sets of two
ways, as with ``TAGS_PER_BANK`` of 128, so the partition of a way is ``way ^ set``. Lines
0 and 1 share set 0 and line 2 is in set 1. In each cycle the environment may offer a new
header, when the header register is empty or is taken in that cycle, and may free one
allocated entry. Up to six atomics are allowed at once. A run with eight finds the same
states, so the limit never binds. An atomic carries only its line.

With two sets, a third atomic to set 0 always meets its own line in flight, so a full set
never holds an atomic on its own. ``amu_hazard_one_set`` therefore puts the three lines in
one set, and there a full set holds an atomic whose line is not in flight.

Stages as modelled:

=================  ==================================================================
stage              work in the model
=================  ==================================================================
header             taken when the lookup stage is empty, no way is written in this
                   cycle, and the compare stage is empty or allocates in this cycle;
                   the way macros read the set at that edge
lookup stage       line compare of each way, with the way in the decision register
                   taken from the decision register (line tag and busy bit); busy bits
                   from the valid flip-flops, less a free of this cycle
compare stage      hit when a busy way matches; otherwise allocation of the first
                   free way whose partition follows the last allocation; a held atomic
                   stays and clears the busy bit of each free of its set
decision register  line tag written into the way macro and valid bit set at the next
                   edge; a free clears its valid bit at the next edge
=================  ==================================================================

The header rule gives at most one lookup every two cycles, and a way macro is never read
and written in one cycle.

Checks:

* ownership: no line has two live entries, and an allocation never takes a live way.
  An entry is live from its decision to its free;
* bypass: a lookup in the cycle of an insert into its set sees that way as busy and
  compares it with the inserted line;
* reuse: an atomic in the compare stage is allocated in the first cycle in which its line
  has no live entry and its set has a way that is not live, counting every free of the
  cycles before;
* order: atomics are allocated in arrival order;
* deadlock: from every state, every atomic offered by ingress can be allocated.

Decisions taken while writing the model:

* A free never comes for an entry before its valid bit is set. The earliest completion,
  an empty-group error, leaves several cycles after the decision. A free and an insert in
  one cycle therefore touch different ways, and each valid bit takes its own update.
* A free is seen from the next cycle. A lookup in the cycle of a free drops that way's
  busy bit, and so does a held atomic.
* A held atomic keeps the match bits of its lookup. Nothing behind it is looked up, so no
  way of its set is inserted while it is held, and only frees change its decision.
* A freed way keeps its stale line tag in the macro, masked by its valid bit.

Findings. Each was found by removing one rule and is gone with the rule in place. The
cycle counts are those of the trace reported on one thread, which is the shortest for
every check but the deadlock check.

* ``HAZ-1``. Without the bypass, two atomics to one line with headers back to back are
  both allocated. The second reads the set at the edge that registers the first's
  decision, so in its lookup cycle the first's line is neither in the macro nor in the
  valid bits (bypass check, 5 cycles). The hazard run covers it. It sends two and three
  atomics to one line with headers two edges apart, and fills a set with back-to-back
  headers to different lines, checking that each later atomic is held until the earlier
  one completes.
* ``HAZ-2``. If the valid bits of a set are written as one word, with the free winning
  over an insert of the same cycle, the insert's bit is lost. Lines 0 and 1 fill set 0,
  the completion of line 0 arrives in the cycle in which line 1's tag is written, and the
  next atomic to line 1 takes line 1's way again (ownership, 10 cycles). The hazard run
  covers it. It completes the atomic in one way of a set at every edge from 2 before to 2
  after the way macro write of an insert into the other way, then sends atomics to the
  inserted line and checks that they are held until the inserted atomic completes.
* ``HAZ-3``. If a lookup ignores a free of its own cycle, the atomic is held with its
  line gone and a way free, and it waits for the next free of its set. Lines 0 and 1 fill
  set 0 and the completion of line 0 arrives while the next atomic to line 0 is in the
  lookup stage (reuse, 8 cycles).
* ``HAZ-4``. If a held atomic ignores frees, it is held forever. The next atomic to a
  line that has just been inserted is held on that line, and the free can only come once
  it is in the compare stage, because no free comes in the cycle of the way write. The
  reuse check finds this one cycle after the free. With the reuse check removed, the
  deadlock check finds it too (10 cycles).
* The hazard run covers ``HAZ-3`` and ``HAZ-4``. It holds an atomic by its line, and one
  by a full set, with the blocking completion moved across every edge from 3 before the
  header's capture to 8 after it. Each decision is checked to be registered after the
  edge that puts the completion on ``cpl_flit``, and no later than 4 edges after the
  header's capture or 2 edges after that edge, whichever is later.
* ``HAZ-5``. If a header is taken while the compare stage holds an atomic, two faults
  follow. Line 0 is allocated, the next atomic to line 0 is held, and a third atomic to
  line 0 is taken behind it. If the completion of line 0 arrives in the cycle in which
  the third is taken, the held atomic is allocated in the third's lookup cycle, before
  the decision register holds it, and the third is allocated too (ownership, 8 cycles).
  If the completion arrives one cycle later, the third moves into the compare stage over
  the held atomic, which is lost, and is allocated in its place (order, 8 cycles, found
  with the ownership checks removed). The hazard run covers it in the same sweep. Headers
  to the same line and to another set follow the held atomic two edges apart, so the
  blocking completion crosses every edge from 0 to 4 after the second header, and the
  reference model checks that every atomic is allocated once, one entry per line, in
  arrival order.

Left out
--------

* Hazard timing in the message model, which decides the hazard in one step. The hazard
  model covers it.
* More than one hazard set in the message model, the four response links and their
  round robin, the four partitions, and the completion arbiter. Links are merged into
  one, and the order between partitions is left free.
* Cycle timing in the message model. Timers become the ordering assumptions above.
* ECC and the poison bit, lane formats and opcodes other than max, malformed atomics,
  and the ring. The forwarding run reopens tags with every lane code inverted from the
  tag's last open.
* Stale responses in the pipeline model. Those are the message model's part.
* Credit counts at their real sizes. The links use 1 or 2 credits.
* In the hazard model: four ways and partitions, the 256 sets and the set fold, the tag
  encoding and its decode on a free, the payload, and core reset. The hazard latency is
  left to the bench.
* Back-pressure from the expander in the hazard model. The RTL also holds an atomic in the
  compare stage while the expander's queue is full (``alloc_ready`` low), which the plan
  and the interface specification now state as the third hold. The model has no expander
  queue, and no bench run moves a free across that hold.
* The ingress credit buffer. The model offers a header in any cycle, and the header rule
  alone limits lookups to one every two cycles.
