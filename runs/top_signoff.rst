Top sign-off attempts
=====================

No whole sign-off run of ``amu`` had finished before layout T11 (see the last section). The command's own process grows past 20 GB at
the top (87,600 cells placed, four partitions as views, the RTL of the partitions in the
bench), and the machine's 47 GB were shared with proofs and simulations of other checks.

======================  ===========================  =========================================================
run                     stopped                      what it judged
======================  ===========================  =========================================================
whole, 8 cores          out of memory after 11 min   PASS size, design, placement, crossings; FAIL structure:
                                                     84 unread inputs (the reserved bits 287:267 of each
                                                     response link's flit)
whole, 4 cores          out of memory                FAIL equiv: the partitions' ``scan_in`` pins are driven
                                                     by the top's chains in the layout but tied low in the
                                                     synthesized netlist
timing only, 2 cores    stopped to free memory       PASS slack, 42 of 42 items; electrical, corners,
                                                     parasitics. Clocks not judged
whole, 3 cores          out of memory after 37 min   PASS lock, size, structure, design, placement,
                                                     crossings, grid
======================  ===========================  =========================================================

From the timing-only run on layout T9:

============================  ==========
item                          slack
============================  ==========
setup, func, SS               +427.8 ps
hold, func, SS                +33.3 ps
setup, func, FF               +799.4 ps
hold, func, FF                +10.7 ps
============================  ==========

The sign-off command times the top with the partitions as their Liberty views, so paths inside
a partition are not in these figures. The flow's own final report at T9 reads +51.7 ps; the
difference was not traced.

Both failing items were mended in the configuration, with the reasons written there: the
response header's reserved bits are listed as unread inputs, since the interface defines them
as ignored, and the partitions' scan inputs are held in capture for the equivalence check.
The bump plan's 126 VDD and 126 VSS points on M9 are the power sources.

Open: a whole run of the top on a machine left to it alone, and the top's clock, power, drop,
DRC and LVS items, which no run has judged yet.

Layout T11
----------

The machine was left to the sign-off command alone, with 24 GB of swap added outside the
project. A run at 4 cores ran out of memory after 75 minutes (the command's own process at
19 GB beside a 14 GB proof); a run at 2 cores was stopped as too slow; a third at 4 cores
with the swap (``signoff run signoff/amu.toml -j 4 --record``) passed these groups, times in
seconds from its start::

    PASS  lock, size, structure, design, crossings (141), equiv (670), grid (1502), placement,
          bench, coverage, parasitics, electrical, slack 42 of 42 (3912), corners, rtl, lvs
          (4115), macros, gatesim 22 of 22 (4430), exceptions, constrained, clocks 16 of 16,
          sdc, routing 6 of 6 (6237), mutants (8055)
    N/A   rebuilt, frozen, antenna

At the time of this record the run was still in drc, power and ir; its verdict is
given in the README's status once it ends, and is not claimed here.
