Surviving mutants
=================

The whole runs S5 (partition) and S6 (top) left these mutants alive under the testbench. Each was
applied by hand to a scratch copy of the RTL, selected at run time, and the bench was built from
that copy with the bench's own Verilator command, at the set, way, slot or instance of the
sign-off draw. With no mutant selected, every run passes on that copy too.

=========================================================  ======  ====================================================
mutant (S5 and S6 draws)                                   level   result
=========================================================  ======  ====================================================
``amu_hazard.sv:274``, ``decision_alloc`` inverted in the   top     caught by the entry sweeps now at the end of the
valid-bit update (set 240, way 1)                                   ``hazard`` run: a free of the last allocation is
                                                                    lost ("hazard entries, set 240: ... not decided")
``amu_hazard.sv:273``, the reset term inverted in the       top     caught by the same sweeps ("way 1 of set 130
valid-bit update (set 130, way 1)                                   allocated ... while ... holds it")
``amu_collect_context.sv:115``, ``open_valid`` stuck at 1   top     caught by the same sweeps: a wrong result, then a
for the format of entry 59 in ``u_collect2``                        completion for a context with nothing outstanding
``amu_clock_gate.sv:11``, ``test_enable`` stuck at 0 at     top     caught by the same sweeps, which hold a response in
a link buffer's gate                                                a link buffer under ``test_mode`` (also tried on
                                                                    link 0 entry 7 and link 3 entry 4)
``amu_collect_write_buffer.sv:51``, the index compare of    top     not caught. No run, and none of about 20,000
slot 7 stuck at 0 in ``lookup_match``                               schedules in a cycle model of the partition, makes
                                                                    slot 6 or 7 supply a value alone; slot 5 is the
                                                                    highest seen. Not proved unreachable.
``amu_collect_write_buffer.sv:112``, the conflict term      top     equivalent at the ports: it only adds a data-table
stuck at 0                                                          write that a later write replaces, in order.
                                                                    Conflicts occur in every run, and all pass.
``amu_collect_write_buffer.sv:80``, a drain-select bit      part.   unreachable: the buffer never holds more than 7
stuck at 1 for slots above 7                                        entries, since ``rsp_ready`` falls first; no run
                                                                    spends a cycle above slot 7
write address bit 3 of the write buffer's index memory      part.   unreachable, for the same reason
inverted
``amu_collect.sv:440``, ``c1_valid`` stuck at 0 in the      part.   same results: it keeps 676 writes that the design
``younger`` compare                                                 drops, and every result still matches. No schedule
                                                                    was found that makes one of those writes land
                                                                    after its tag's completion.
=========================================================  ======  ====================================================

The sweeps also added a check that no data-table row is written after the completion that frees
its tag; it was seen to fail the ``forwarding`` run with the write buffer's purge disabled in a
scratch copy ("row 115 of partition 1 written 4 edges after the completion"). The sweeps run at
the end of the ``hazard`` run, so the bench keeps twelve runs (the sign-off limit); the four
caught mutants were seen to fail that combined run. The mutant figures of a new draw with this
bench have not been measured by a whole run yet.

Context bits
------------

A one-line fault outside the sign-off draws passed every run at commit ``9010f80``:
``amu_complete.sv:136`` with the partition's context slice narrowed to 15 bits
(``part_context[16 * part +: 15]``), so that the completion link carried bit 15 of a
partition's requester context as zero. The bench counted its contexts up from 0 and no run
reached 0x8000, so bit 15 was never one at any source.

The ``malformed`` run now ends with a context bits case: 32 rounds, the first sixteen a
walking one and the rest a walking zero over the 16 context bits, each round four
single-member atomics open in all four partitions at once, then a malformed and an
empty-group atomic with the round's pattern. The case fails if any of the six completion
sources (four partitions, ingress error, empty group) never completed with some context bit
at one or at zero. The fault was applied by hand to a scratch copy of the RTL and the bench
built from that copy with the bench's own Verilator command: the ``malformed`` run fails
("completion for context 0003, which has none outstanding", then "context 8000 never
completed"), and the other eleven runs still pass with it. Without the fault every run
passes. The case's own bit check was seen to fail once, when it indexed the partition by
tags per partition instead of the tag's partition field. The mutant figures of a new draw
with this bench have not been measured by a whole run.
