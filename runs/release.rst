Release runs
============

Clean run of 60d56a9, stopped after the partition
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 60d56a9, with an empty
build folder and an empty HOME, started 08:49 UTC on 2026-12-26. It rebuilt both levels to
GDS in 7 minutes and ran the partition's whole sign-off, S19, which ended in SIGNOFF PASS
after 43 minutes (``partition_route.rst``). The run was then stopped before the top's
sign-off, at 09:40, for two faults of that commit found beside it:

- A quick sign-off check of the top's constraints (``--only sdc,exceptions,constrained,clocks``
  on T21 in the main build) failed. The shift mode's second input delay of ``scan_en``, on
  the ring clock, and its two false paths left crossings without a bound, and the audit
  found that the two false paths matched no path. Commit 6695992 mends the constraints.
- The floorplan step derived the top's outline from each new netlist, and the expander's
  added operand entries had grown the die to 333.4 x 530.8 um (176,973 um2, over the
  specification's 176,400). Commit 7370242 fixes each level's core at its RTL freeze size.

No clean ``make signoff`` of the final commit is on record. The top of the final commit,
T21, is judged by its whole run S20 in the main build (``top_signoff.rst``), and the
partition by S19, whose GDS the final commit rebuilds byte for byte.

Release 1.1, commit db24394
---------------------------

``make signoff`` from a fresh clone of commit db24394, with an empty build folder and an
empty HOME, started 22:02 UTC on 2026-12-25 and ended 01:02 on 2026-12-26 (3 h 0 min wall
time, 631 min of user CPU), alone on the machine. It rebuilt both levels to GDS, ran the
sign-off command whole on the partition (S16) and then on the top (S17), each at four jobs,
and then the project's own checks and the hand-off. All 17 steps passed, and both levels are
SIGNOFF PASS with nothing pending. The command was signoff 1.6d. The GDS of both levels is
byte for byte that of P4 and of T20 as S15 judged it.

Steps
~~~~~

::

    === SIGN-OFF SUMMARY                      end (UTC)
    PASS  gds amu_collect                      22:04
    PASS  gds amu                              22:07
    PASS  signoff-level amu_collect            22:39
    PASS  signoff-level amu                    00:26
    PASS  check-floorplan amu_collect          00:27
    PASS  check-floorplan amu                  00:27
    PASS  check-bumps amu                      00:27
    PASS  check-ir amu                         00:27
    PASS  check-withdrawn all                  00:29
    PASS  check-vt amu_collect                 00:29
    PASS  check-vt amu                         00:29
    PASS  scan-shift amu_collect               00:30
    PASS  scan-shift amu                       00:37
    PASS  bench-4state amu                     00:37
    PASS  flat-timing amu                      01:01
    PASS  port-skew amu                        01:01
    PASS  handoff amu                          01:02
    17 passed, 0 failed

The end times are those of each step's log in the build folder; the summary lines are the
target's own.

Partition, S16
~~~~~~~~~~~~~~

::

    signoff 1.6d: amu_collect (block, asap7); logs in build/signoff/amu_collect
    PASS  lock 2/2, size 2/2, structure 7/7, placement 4/4, design 14/14, grid 7/7, lvs 7/7,
          crossings 2/2, equiv 6/6, routing 5/5, macros 11/11, coverage 3/3, parasitics 3/3,
          electrical 13/13, slack 36/36, corners 11/11, bench 15/15, power 3/3, rtl 7/7,
          ir 2/2, exceptions 3/3, constrained 19/19, clocks 10/10, sdc 20/20, drc 3/3,
          gatesim 24/24, mutants 2/2, goals 2/2, record 21/21
    N/A   frozen, rebuilt, antenna, levels, faults
    SIGNOFF PASS amu_collect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

32 minutes. Figures equal S11's: setup func SS/TT/FF +143.6/+255.1/+299.2 ps, hold
+40.7/+24.2/+12.7 ps, shift setup +5,563.0/+5,678.3/+5,731.1 ps; clock skew 8.6 ps,
port-register skew 4.0 ps, clock pin slew 30.7 ps; drop 0.21% on each rail; 41.51 mW; die
20,686.8 um2; mutants 93.3% and 95.0% (control).

Top, S17
~~~~~~~~

::

    signoff 1.6d: amu (block, asap7); logs in build/signoff/amu
    PASS  lock 2/2, size 2/2, structure 7/7, placement 4/4, design 14/14, crossings 5/5,
          grid 7/7, lvs 7/7, parasitics 3/3, electrical 13/13, slack 42/42, corners 11/11,
          power 4/4, bench 16/16, equiv 6/6, coverage 3/3, rtl 7/7, ir 2/2, macros 15/15,
          gatesim 24/24, exceptions 3/3, clocks 16/16, constrained 19/19, sdc 21/21,
          routing 6/6, mutants 2/2, drc 3/3, levels 1/1, goals 5/5, record 22/22
    N/A   rebuilt, frozen, antenna, faults
    SIGNOFF PASS amu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

1 h 47 min. The record check passed 22 of 22 against S15's recorded figures, and every figure
equals S15's: setup func SS/TT/FF +138.3/+283.4/+359.9 ps, hold +28.5/+16.5/+8.2 ps, shift
setup +488.6/+703.1/+823.5 ps; clock latency 457.0 ps at SS and 272.3 ps at FF, skew 35.3 ps,
clock pin slew 32.8 ps, port-register skew 13.8 ps; drop 1.47% on VDD and 1.40% on VSS;
224.0 mW; die 176,388.4 um2; 0 DRC violations; mutants 96.7% and 95.0%.

Own checks
~~~~~~~~~~

Each as its log ends:

- ``check-floorplan``: passes at both levels.
- ``check-bumps``, ``check-ir``: pass; the top's own drop solution 1.44% VDD, 1.47% VSS.
- ``check-withdrawn``: no netlist instances the withdrawn memory shape (241 files).
- ``check-vt``: SLVT 0.3% partition, 3.5% top.
- ``scan-shift``: 4 of 4 partition chains and 17 of 17 top chains.
- ``bench-4state``: BENCH PASS (run ``xcheck``, 62 atomics, no control output unknown).
- ``flat-timing``: PASS; flat setup +135.4 ps at func SS, flat hold +28.5 ps at SS and +8.2 ps
  at FF, in both modes.
- ``port-skew``: PASS; the flat port group within -14.0 / +14.7 ps of its mean at SS and
  -15.7 / +15.2 ps at FF in both modes (limit 30 ps), so 15.3 and 14.4 ps to spare.
- ``handoff``: 26 files and the manifest (``handoff.rst``).

Memory
~~~~~~

The process tree of ``make signoff`` was sampled every 20 seconds, with each process's
swapped memory counted too. It peaked at 44.9 GB resident, none of it swapped, at 23:01,
22 minutes into the top's run. The machine has 47 GB of
memory and 40 GB of swap; that the run completes on a 48 GB machine without swap is likely
from the peak but not shown.


Release 1.0, commit dc8ac01
---------------------------

``make signoff`` from a fresh clone of commit dc8ac01, with an empty build folder and an
empty HOME, started 15:50 UTC on 2026-12-25 and ended 18:54 (3 h 4 min wall time, 657 min of
user CPU). It rebuilt both levels to GDS, ran the sign-off command whole on the partition (S13)
and then on the top (S14), each at four jobs, and then the project's own checks and the
hand-off. All 17 steps passed; the partition is SIGNOFF PASS and the top SIGNOFF OPEN, with
only its drop open on the pending ``tool:`` row. The command was signoff 1.6d.

For its first 55 minutes a second build and partition run (layout T14 at 78889ef, for a
baseline; see ``top_signoff.rst``) ran beside it and was then stopped, so the partition's run
and the first minutes of the top's shared the machine.

Steps
~~~~~

::

    === SIGN-OFF SUMMARY                      end (UTC)
    PASS  gds amu_collect                      15:52
    PASS  gds amu                              15:56
    PASS  signoff-level amu_collect            16:31
    PASS  signoff-level amu                    18:21
    PASS  check-floorplan amu_collect          18:22
    PASS  check-floorplan amu                  18:22
    PASS  check-bumps amu                      18:22
    PASS  check-ir amu                         18:22
    PASS  check-withdrawn all                  18:23
    PASS  check-vt amu_collect                 18:23
    PASS  check-vt amu                         18:23
    PASS  scan-shift amu_collect               18:24
    PASS  scan-shift amu                       18:30
    PASS  bench-4state amu                     18:30
    PASS  flat-timing amu                      18:46
    PASS  port-skew amu                        18:49
    PASS  handoff amu                          18:54
    17 passed, 0 failed

The end times are those of each step's log in the build folder; the summary lines are the
target's own. ``signoff-level`` passes on SIGNOFF OPEN, which exits 0; the verdicts follow.

Partition, S13
~~~~~~~~~~~~~~

::

    signoff 1.6d: amu_collect (block, asap7); logs in build/signoff/amu_collect
    PASS  lock 2/2, size 2/2, structure 7/7, design 14/14, grid 7/7, placement 4/4, lvs 7/7,
          crossings 2/2, equiv 6/6, coverage 3/3, macros 11/11, rtl 7/7, power 3/3, ir 2/2,
          routing 5/5, parasitics 3/3, electrical 13/13, slack 36/36, corners 11/11,
          bench 15/15, exceptions 3/3, clocks 10/10, constrained 19/19, sdc 20/20, drc 3/3,
          gatesim 24/24, mutants 2/2, goals 2/2, record 21/21
    N/A   frozen, rebuilt, antenna, levels, faults
    SIGNOFF PASS amu_collect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

35 minutes. Figures equal S11's: setup func SS/TT/FF +143.6/+255.1/+299.2 ps, hold
+40.7/+24.2/+12.7 ps, shift setup +5,563/+5,678/+5,731 ps; clock skew 8.6 ps, port-register
skew 4.0 ps, clock pin slew 30.7 ps; drop 0.21% on each rail; 41.51 mW; die 20,686.8 um2;
mutants 93.3% and 95.0% (control).

Top, S14
~~~~~~~~

::

    signoff 1.6d: amu (block, asap7); logs in build/signoff/amu
    PASS  lock 2/2, size 2/2, structure 7/7, placement 4/4, design 14/14, crossings 5/5,
          grid 7/7, equiv 6/6, bench 16/16, parasitics 3/3, electrical 13/13, slack 42/42,
          corners 11/11, rtl 7/7, coverage 3/3, power 4/4, lvs 7/7, macros 15/15,
          gatesim 24/24, exceptions 3/3, constrained 19/19, clocks 16/16, sdc 21/21,
          routing 6/6, mutants 2/2, drc 3/3, levels 1/1, goals 5/5, record 22/22
    OPEN  ir           0 of 2 items passed, 2103 s
            fail drop/VDD: 3.4286 % (at most 2), 24 mV at u_collect0 (89.688, 232.072) [open: tool: ...]
            fail drop/VSS: 3.3593 % (at most 2), 23.5 mV at u_collect1 (241.896, 232.06) [open: tool: ...]
    N/A   rebuilt, frozen, antenna, faults
    SIGNOFF OPEN amu (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

1 h 50 min. The record check passed 22 of 22 against S12's recorded figures, and every figure
equals S12's: setup func SS/TT/FF +167.8/+300.9/+367.5 ps, hold +27.3/+17.0/+8.1 ps, shift
setup +568.4/+753.4/+856.1 ps; latency 456.0 ps at SS, skew 36.0 ps, clock pin slew 29.5 ps,
port-register skew 13.4 ps; 223.7 mW; die 176,388.4 um2; mutants 96.7% and 95.0%. The drop row
reads as in S12: the partitions' instance nodes at 3.43% and 3.36%.

Own checks
~~~~~~~~~~

Each as its log ends:

- ``check-floorplan``: passes at both levels.
- ``check-bumps``, ``check-ir``: pass; the top's own drop solution 1.53% VDD, 1.52% VSS.
- ``check-withdrawn``: no netlist instances the withdrawn memory shape.
- ``check-vt``: SLVT 0.3% partition, 4.3% top.
- ``scan-shift``: 4 of 4 partition chains and 17 of 17 top chains.
- ``bench-4state``: BENCH PASS (run ``xcheck``, 62 atomics, no control output unknown).
- ``flat-timing``: PASS; flat setup +143.6 ps at func SS, flat hold +30.3 ps at SS and +9.8 ps
  at FF, in both modes.
- ``port-skew``: PASS; the flat port group within -13.5 / +19.3 ps of its mean at SS and
  -16.5 / +16.5 ps at FF in both modes (limit 30 ps).
- ``handoff``: 26 files and the manifest. Compared with the hand-off written after S11 and S12
  (``handoff.rst``), 20 files are byte for byte the same and the six SPEF files differ only in
  their date line.

Memory
~~~~~~

The process tree of ``make signoff`` was sampled every 20 seconds. Its resident memory peaked
at 45.0 GB at 16:45, during the top's equivalence proofs, while the stopped baseline run still
held memory beside it and the machine's swap held 20 GB; from 16:46 on, with each process's
swapped memory counted as well, the tree held at most 43.5 GB. The top's run needs about
46 GB at four jobs (S12 alone: 45.1 GB); this run does not show that it completes on a 48 GB
machine without swap.
