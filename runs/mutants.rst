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
