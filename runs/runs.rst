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
=====  ===========  ==============  ===========  ========  ======  ========  ========  =====  =========

Routed rows give the flow's own final figures (area is the movable cell area); S2 gives the
sign-off command's setup at SS and hold at FF. Synthesis slacks in parentheses are the synthesis tool's own estimate with wires by fan-out
and no repair, so they only rank paths. The cell area at P05 and P06 is the synthesized
netlist's, the figure the floorplan is sized from. P01 sets ``TAGS_PER_BANK`` to 256 in a
scratch copy of that commit. P03 (marked *) ran on that commit with partition files that were
not yet committed, so it cannot be rebuilt exactly.

Records
-------

* ``sizing.rst``: P01 and P02, the first synthesis of the partition and the choice of
  ``TAGS_PER_BANK``.
* ``top_placement.rst``: P03 to P05, the response crossbar path and the placement of the
  top's logic in the north band.
* ``partition_placement.rst``: P06.
* ``partition_route.rst``: P1 to P3 and the partition's sign-off runs 1 to 4 (S2, S3 and S5
  in the table); S3 and S5 are SIGNOFF PASS, S5 on the GDS streamed without dates.
* ``top_route.rst``: T1 to T14, the top's clock trunk, taps, scan order and routing.
* ``top_signoff.rst``: the top's sign-off runs: attempts on T9 and T11 that did not finish,
  whole run 4 on T12 (S4 in the table; SIGNOFF FAIL on power, ir and levels) and whole run 5
  on T14 (S6; SIGNOFF OPEN, power and ir open on the command's error).
* ``flat_timing.rst``: timing and port-register clock arrival across the hierarchy.

