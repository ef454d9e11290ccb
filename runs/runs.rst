Runs
====

One row per run that decided something. Slack is the functional mode at the slow corner (SS)
with scan flip-flops in place, 5% derate, 35 ps setup and 8 ps hold uncertainty. Before the
clock tree the clocks are ideal and hold is indicative only. Area is standard-cell area
without macros. "Commit" is the commit whose RTL and scripts the run used.

=====  ===========  ==============  ===========  ========  ======  ========  ========  =====  =========
run    level        stage           commit       WNS ps    TNS ps  hold ps   overflow  DRC    area um2
=====  ===========  ==============  ===========  ========  ======  ========  ========  =====  =========
P01    amu_collect  synthesis       86e36e8      --        --      --        --        --     9,408
P02    amu_collect  synthesis       86e36e8      --        --      --        --        --     7,274
P03    amu          placement       c481fc6*     -122      --      --        --        --     --
P04    amu_xbar     synthesis       9ae3348      (+416)    --      --        --        --     4,343
P05    amu          placement       86e36e8      +34.4     0       +21.0     none      --     8,279
P06    amu_collect  placement       86e36e8      +61.1     0       +9.7      none      --     7,274
P3     amu_collect  routed          788c8f2      +89.1     0       +16.0     none      0      8,801
S2     amu_collect  sign-off        788c8f2      +99.8     0       +12.4     --        0      --
S3     amu_collect  sign-off        8f60cd7      +99.8     0       +12.4     --        0      --
T9     amu          routed          10c987f      +51.7     0       +10.7     none      0      13,305
T10    amu          routed          01abe49      +56.9     0       --        none      0      --
T11    amu          routed          8af018c      +57.0     0       --        none      0      --
T12    amu          routed          032a085      +78.0     0       --        none      0      --
S4     amu          sign-off        032a085      +88.5     0       +7.4      --        0      --
S5     amu_collect  sign-off        0fdcff8      +99.8     0       +12.4     --        0      --
T13    amu          routed          299df32      +78.0     0       --        none      0      --
T14    amu          routed          73b3129      +78.0     0       --        none      0      --
S6     amu          sign-off        f3b3d6c      +88.5     0       +7.4      --        0      --
S7     amu_collect  sign-off        0c00014      +99.8     0       +12.4     --        0      --
T15a   amu          routed          d4adec9*     +90.6     0       +9.5      none      --     --
T15c   amu          routed          d4adec9*     +58.3     0       +10.4     none      --     --
T15e   amu          routed          dd2dbc3*     +118.8    0       +8.8      none      --     --
T15f   amu          routed          dd2dbc3*     +101.5    0       +9.9      none      --     --
T15g   amu          routed          1ebc3ae      +125.6    0       +10.3     none      --     --
S9     amu_collect  sign-off        10aa2b3      +99.8     0       +12.4     --        0      --
S10    amu          sign-off        a3a3e58      +135.7    0       +10.3     --        0      --
P4     amu_collect  routed          2b501ef      +127.6    0       +12.7     none      0      8,791
S11    amu_collect  sign-off        2b501ef      +143.6    0       +12.7     --        0      --
T16    amu          routed          2b501ef      +159.3    0       --        none      0      --
T17    amu          routed          2b501ef*     +160.8    0       --        none      0      --
T18    amu          routed          2b501ef*     +160.8    0       --        none      0      --
T19    amu          routed          b677952      +162.0    0       +8.1      none      0      --
S12    amu          sign-off        ecfb17c      +167.8    0       +8.1      --        0      --
S13    amu_collect  sign-off        dc8ac01      +143.6    0       +12.7     --        0      --
S14    amu          sign-off        dc8ac01      +167.8    0       +8.1      --        0      --
T20    amu          routed          1940348      +126.8    0       +8.2      none      0      --
S15    amu          sign-off        1940348      +138.3    0       +8.2      --        0      --
S16    amu_collect  sign-off        db24394      +143.6    0       +12.7     --        0      --
S17    amu          sign-off        db24394      +138.3    0       +8.2      --        0      --
S18    amu_collect  sign-off        9e7a76b      +143.6    0       +12.7     --        0      --
S19    amu_collect  sign-off        60d56a9      +143.6    0       +12.7     --        0      --
T21    amu          routed          7370242      +143.8    0       +10.2     none      0      --
S20    amu          sign-off        7370242      +144.4    0       +10.2     --        0      --
=====  ===========  ==============  ===========  ========  ======  ========  ========  =====  =========

Routed rows give the flow's own final figures (area is the movable cell area); S2 gives the
sign-off command's setup at SS and hold at FF. Synthesis slacks in parentheses are the synthesis tool's own estimate with wires by fan-out
and no repair, so they only rank paths. The cell area at P05 and P06 is the synthesized
netlist's, the figure the floorplan is sized from. P01 sets ``TAGS_PER_BANK`` to 256 in a
scratch copy of that commit. P03 (marked *) ran on that commit with partition files that were
not yet committed, so it cannot be rebuilt exactly. T15a to T15f (marked *) ran on versions
of the scripts on a side line that did not land (T15a with 50 um BUFx12 repeaters, T15c before
the computed aim, T15e with the setup margin and without the aim, T15f with the aim and without
the margin), so they cannot be rebuilt. T15g ran on the scripts of 1ebc3ae, built outside the
main build folder, and the main build rebuilt it from those scripts at 10aa2b3 (S10 judges
that rebuild). P4 and T16 to T19 were built in the main build folder; T17 and T18 (marked *)
ran on versions of the top's trim script between 2b501ef and b677952 that were not committed,
and ``top_clock.rst`` describes each. P4's hold is the sign-off figure of S11. Their hold
column is the sign-off slack check's hold at FF; their WNS is the flow's own final figure, and
``top_clock.rst`` gives the sign-off setup.
S13 and S14 ran in a fresh clone of dc8ac01 with a build folder of its own, rebuilt from
scratch (``release.rst``); the GDS of both levels is byte for byte that of P4 and T19.
T20 differs from T19 only by three M6 pairs across each row of partitions in the top's grid, and
was built in a build folder of its own from 1940348; S15 judged it with the drop's pending row
taken out, as committed after 1940348 (``top_signoff.rst``).
S16 and S17 ran in a fresh clone of db24394 with a build folder of its own, rebuilt from
scratch (``release.rst``, release 1.1); the GDS of both levels is byte for byte that of P4 and T20.
S18 judged P4 with the shift mode's timed scan enable. S19 ran in a fresh clone of 60d56a9
with a build folder of its own (``release.rst``); that run was stopped after it. T21 is the top
with the mended expander and completion arbiter, on the outline fixed at RTL freeze, and was
built in the main build folder from 7370242, where S20 judged it.

Records
-------

* ``sizing.rst``: P01 and P02, the first synthesis of the partition and the choice of
  ``TAGS_PER_BANK``.
* ``top_placement.rst``: P03 to P05, the response crossbar path and the placement of the
  top's logic in the north band.
* ``partition_placement.rst``: P06.
* ``partition_route.rst``: P1 to P4 and the partition's sign-off runs 1 to 7 (S2, S3, S5, S7,
  S9 and S11 in the table); S3, S5, S7, S9 and S11 are SIGNOFF PASS, S5 and later on the GDS streamed
  without dates (S9 on P3 rebuilt after the build folder was cleared, S11 on P4), the release
  runs S13 and S16, and S18 and S19 on P4 with the shift mode's timed scan enable.
* ``top_route.rst``: T1 to T14, the top's clock trunk, taps, scan order and routing.
* ``top_signoff.rst``: the top's sign-off runs: attempts on T9 and T11 that did not finish,
  whole run 4 on T12 (S4 in the table; SIGNOFF FAIL on power, ir and levels) and whole run 5
  on T14 (S6; SIGNOFF OPEN, power and ir open on the command's error), and power and drop on
  T14 with the corrected limits, the cut run S8, whole run 7 on T15g (S10) and whole run 8 on
  T19 (S12), both SIGNOFF OPEN with ir open on its tool row; the cause of the partitions' drop
  in the command's solution, layout T20 with three M6 pairs across each row of partitions, and
  whole run 9 on T20 (S15), SIGNOFF PASS, and layout T21 with its whole run S20.
* ``release.rst``: the clean run of 60d56a9 (S19), stopped after the partition, and the
  release runs, ``make signoff`` from a fresh clone: release 1.1 at
  db24394 (S16 and S17, both SIGNOFF PASS, 17 of 17 steps in 3 h 0 min) and release 1.0 at
  dc8ac01 (S13, SIGNOFF PASS, and S14, SIGNOFF OPEN on the drop's tool row, 17 of 17 steps in
  3 h 4 min).
* ``handoff.rst``: the files of release 1.1's hand-off, and those that ``make handoff`` wrote
  after S11 and S12, with their sizes and sources.
* ``flat_timing.rst``: timing and port-register clock arrival across the hierarchy.
* ``mutants.rst``: the mutants that S5 and S6 left alive, the tests that now catch four of
  them, and why the other five are not caught.
* ``top_clock.rst``: the census of the top's hold buffers on T14, their causes, the layouts
  T15a to T15g (north clock entry, faster trunk, the pairs' aim computed by the flow), and T16
  to T19 on P4 (the tap trim at both corners).

