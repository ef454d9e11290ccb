Protocol models
===============

Two Murphi models check the protocol of Opotiki-AMU before its RTL. The message model
follows one atomic from the ingress link to its completion across core resets. The
pipeline model runs the collection partition cycle by cycle, with its context table,
write buffer and completion buffer. Both run under ``make model`` with the Rumur checker
(Debian package ``rumur``). The generated C is compiled with ``-O2 -mcx16`` and every run
has a limit of 300 seconds. A run fails on any assertion, invariant, liveness failure,
stuck state or time-out. ``make model`` is not part of CI.

Results
-------

Run on 4 threads.

========================  ==========  ===========  ========  =======
run                       states      rules fired  time (s)  result
========================  ==========  ===========  ========  =======
amu_messages              440,246     2,351,796    26        no error
amu_pipeline              2,177,321   8,204,126    56        no error
amu_pipeline_threshold    2,490,353   7,929,742    49        no error
========================  ==========  ===========  ========  =======

``amu_pipeline_threshold`` is ``model/amu_pipeline.m`` with four constants changed by
``make model`` (three tags, at most two responses an atomic, write buffer and completion
buffer of three entries each), so that the ready threshold binds.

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

* A core reset clears both ends of every link, so flits in our link buffers and in the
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
  steps). The quiet window alone prevents it. Bench test ``reset_both_old_response``:
  assert both resets in mid-traffic with the generation bit at 0, return the old
  responses within ``MEMBER_TIMEOUT`` after release, and check that each is dropped and
  counted as stale and that the first atomics on the reused tags complete with their own
  values.
* ``MSG-2``. Two core resets inside one quiet window bring the generation bit back to its
  old value. Without the quiet window, which restarts at the second reset, an old
  response combines into a new atomic (2 resets, 19 steps). Bench test
  ``reset_core_twice_old_response``: two core resets 500 cycles apart, old responses
  returned up to ``MEMBER_TIMEOUT`` after the second release, then the same checks as
  above.
* With the quiet window in place, the model passes with the generation check removed,
  because every old response meets a tag that is not open. The generation bit still
  covers one core reset if a member breaks ``MEMBER_TIMEOUT``. We keep both.
* The model without the quiet window and with one core reset alone ran past the limit, so
  we have no result for that case.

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
  cycles). The capture at C1 and C2 closes it. Bench test ``same_tag_gap_sweep``: for each
  gap from 1 to 7 cycles, two and three responses to one tag with an empty write buffer
  and with a write buffer held busy by reads of other tags, checked against the reference
  model.
* ``PIPE-2``. A ready decision made from the current cycle, counting the top's register
  and C0 to C5, lets the completion buffer overflow. The completion moved in at C6 in the
  cycle of the decision is not counted. With buffers of two and ``cpl_ready`` low, three
  tags of one member each are enough: two responses back to back, and a third launched
  while the first is in C6. The third completion finds a full buffer (18 cycles).
  The registered ``rsp_ready`` with one spare entry, as the plan states, passes at every
  depth we ran (three entries in the threshold run). Bench test
  ``completion_held_distinct_tags``: responses to distinct single-member tags at the full
  rate with ``cpl_ready`` held low for 2,000 cycles, checking that ``rsp_ready`` falls in
  time, that every completion leaves once ``cpl_ready`` rises and that all tags return.

Left out
--------

* The hazard lookup pipeline with its insert bypass (lookups and inserts in alternate
  cycles) is not modelled yet. The message model decides the hazard in one step.
* More than one hazard set, the four response links and their round robin, the four
  partitions, and the completion arbiter. Links are merged into one, and the order
  between partitions is left free.
* Cycle timing in the message model. Timers become the ordering assumptions above.
* ECC and the poison bit, lane formats and opcodes other than max, malformed atomics,
  and the ring.
* Stale responses in the pipeline model. Those are the message model's part.
* Credit counts at their real sizes. The links use 1 or 2 credits.
