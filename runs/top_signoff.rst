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

The T11 run was stopped when the machine's session ended, with drc and ir unfinished, so it has
no verdict.

Layout T12, whole run 4
-----------------------

``signoff run signoff/amu.toml -j 4 --record`` (signoff 1.6d) on layout T12 at commit 032a085,
alone on the machine with the swap: 2 h 48 min. Verdict: SIGNOFF FAIL, 26 groups passed.
Times in seconds from the start::

    PASS  lock, size, structure, placement, design, equiv (712), grid (1934), crossings (2482),
          rtl (2560), parasitics, electrical, slack 42 of 42 (4502), corners, coverage, bench,
          macros, lvs (4737), gatesim 22 of 22 (5119), exceptions, clocks 16 of 16, constrained,
          sdc (6748), routing 6 of 6 (7331), mutants (9201), drc 3 of 3 (10052), goals
    ERROR power        run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
    ERROR ir           run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
    FAIL  levels       amu_collect: no run of its own has judged this GDS
    N/A   rebuilt, frozen, antenna, faults, record

Figures from the run's report (``runs/signoff.csv`` holds those it records):

==========================  ==========  ==========  ==========
slack                       SS          TT          FF
==========================  ==========  ==========  ==========
setup, func                 +88.5 ps    +250.7 ps   +321.0 ps
hold, func                  +31.2 ps    +17.1 ps    +7.4 ps
setup, shift                +481.1 ps   +700.4 ps   +824.7 ps
hold, shift                 +31.2 ps    +17.1 ps    +7.4 ps
==========================  ==========  ==========  ==========

Clock latency 639.8 ps, skew 49.9 ps and slew 32.6 ps (the top's own registers), port skew
31.6 ps (the command's port item passes), 80,064 placed cells and 47,750 logic cells. The DRC deck
ran on 368 of the die's 1,836 windows, as the command draws them.

Diagnosis:

* power and ir: the top's locked limits give ``macro_mw`` for ``fakeram7_256x32``, whose only
  instances stand inside the partitions, and this version of the command stops before the
  analysis. The T11 run of an earlier version of the command got past the power step with the
  same files. Listed in ``signoff/pending`` as a tool row; the layout's own bump-fed solution
  stands in (``make check-ir``: 1.60% on VDD, 1.55% on VSS at the slow corner, with the
  partitions at their recorded 41.5 mW each, against the top's 2.0%).
* levels: the partition's DEF and netlist are those that its run S3 judged, but its GDS was
  streamed again after that run, and the stream writes its date into the file, so the GDS
  differs. Next: a stream without dates, or a whole partition run on the current GDS, before the
  top's next run.
* Not judged by the command at the top: the static drop, and the partitions' insides (their
  own run S3).

Layout T14, whole run 5
-----------------------

``signoff run signoff/amu.toml -j 4 --record --out build/signoff_full/amu`` (signoff 1.6d) on
layout T14 at commit f3b3d6c (with the partition's run S5 on the GDS streamed without dates),
alone on the machine with the swap: 2 h 55 min. Verdict: SIGNOFF OPEN, 27 groups passed, power
and ir open on their pending rows. Times in seconds from the start::

    PASS  lock, size, structure, placement, design, equiv (960), crossings, grid (1120),
          parasitics, electrical, slack 42 of 42 (1609), corners, lvs (1980), coverage (4299),
          rtl, macros 15 of 15, bench 15 of 15 (5198), routing, gatesim 22 of 22 (5946),
          exceptions, constrained, clocks 16 of 16, sdc (6007), mutants (8637), drc 3 of 3
          (10495), levels, goals
    OPEN  power        error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
    OPEN  ir           (the same error)
    N/A   frozen, rebuilt, antenna, faults, record
    SIGNOFF OPEN amu (not signed off): 27 passed; open: power, ir

Slack equals S4's at every mode and corner to within 0.1 ps (setup func SS / TT / FF +88.5 / +250.7 / +321.0 ps,
hold func SS / TT / FF +31.2 / +17.1 / +7.4 ps, setup shift SS / TT / FF +481.2 / +700.4 /
+824.7 ps, hold shift as func); T14 differs from T12 only in the tap and pad buffers that feed
the partition clock pins. Clock latency 639.8 ps, skew 49.9 ps, slew 32.6 ps,
port skew 31.6 ps (the command's port item passes), 80,064 placed cells, line and branch
coverage 99.8% and 99.7%, mutants 90.0% and 85.0% (control), 0 DRC violations, 242,042 cells
over all levels.

Diagnosis:

* levels now passes: the partition's run S5 judged the GDS that the top holds.
* power and ir: unchanged from S4 (``signoff/pending``, tool rows). ``make check-ir`` stands
  in: 1.60% on VDD and 1.55% on VSS at the slow corner on T14 (the grid and placement are
  T12's), against the top's 2.0% share.

Power and drop on T14 with the corrected limits
-----------------------------------------------

The locked limits no longer list the 256x32 memory for the top's power. ``signoff run
signoff/amu.toml --only power,ir -j 4 --out build/so_power_ir`` (signoff 1.6d, commit 78889ef,
layout T14, with the partition's run S7) took 28 minutes:

::

    PASS  power        4 of 4 items passed, 1705 s
            note: each amu_collect counts with the 41.48 mW of its own run
    FAIL  ir           0 of 2 items passed, 1705 s
            fail drop/VDD: 3.4263 % (at most 2), 24 mV at u_collect0 (89.688, 232.072)
            fail drop/VSS: 3.357 % (at most 2), 23.5 mV at u_collect1 (241.896, 232.06)
    figures: power_mw=225.06

Power at the typical corner is 225.1 mW: 199.6 mW in the macros (the four partitions at
41.48 mW each and the eight memories) and 25.4 mW in the top's own cells, 5.3 mW of it in the
clock tree.

The drop fails at four points only, and each is a partition's own instance node: the solver's
voltage file gives ``u_collect0`` to ``u_collect3`` on M1 at the centre of the partition
(0.676 to 0.677 V on VDD), where the partition has no pin (its supply pins are M5 straps over
its whole area). In the same solution every standard-cell pin of the top stays within 6.9 mV
of VDD (0.99%, at 163.2, 81.8 um) and 5.6 mV of VSS (0.80%), and the current map shows no
single grid node carrying more than 7 mA, so the partitions' current does enter the grid
spread over their straps. The 24 mV is the step from that spread-out grid to the one node that
stands for the instance. The layout's own solution (``make check-ir``, the router's solver)
spreads each partition's current over its straps and gives 10.1 mV (1.60% of the slow corner's
0.63 V) on VDD and 1.55% on VSS.

The figures that the two levels add up to, against the specification's 3%:

==========================================  =======  =======
rail                                        VDD      VSS
==========================================  =======  =======
partition, its own run S7                   0.16%    0.18%
top, standard-cell pins in the command's    0.99%    0.80%
solution
top, ``make check-ir``                      1.60%    1.55%
top, the command's partition nodes          3.43%    3.36%
==========================================  =======  =======

With the standard-cell pins or with ``make check-ir`` the levels add to at most 1.2% and 1.8%,
within 3%. The command's verdict rests on the instance nodes, so ``amu:ir`` stands in
``signoff/pending`` as a tool row, and ``make check-ir`` stands in for it.

Whole run 6 on T14 with the corrected limits (S8, cut off)
---------------------------------------------------------

``signoff run signoff/amu.toml -j 4 --record`` (signoff 1.6d, commit 78889ef, layout T14, with
the partition's run S7) ran alone on the machine for about three hours and was cut off by a
machine stop while drc was still running. The stop also cleared the build folder, so the run
left no report, no verdict and no record; none of its figures are used anywhere. The
command's process tree reached 47.2 GB at four jobs about 45 minutes in, with 7 GB of it in
swap. No whole top run with the corrected limits is on record.

Layout T15g, whole run 7 (S10)
------------------------------

``signoff run signoff/amu.toml -j 4 --record`` (signoff 1.6d) on the rebuilt T15g at commit
a3a3e58, with the partition's run S9 (whose last 25 minutes overlapped it) and, in its first
hour, flat timing beside it: 3 h 24 min, at most 47.5 GB in the command's process tree (29
minutes in, 6.4 GB of it in swap). Times in seconds from the start::

    PASS  lock, size, structure, placement, design, crossings (1331), grid (1720), lvs (1897),
          equiv (7147), bench 16 of 16, coverage, rtl, parasitics, electrical, slack 42 of 42
          (7410), corners, macros 15 of 15, power (7470), gatesim 24 of 24 (8249), exceptions,
          clocks 16 of 16, constrained, sdc (9009), routing (9643), mutants (11019),
          drc 3 of 3 (12235), levels, goals 5 of 5
    OPEN  ir           0 of 2 items passed, 8190 s
            fail drop/VDD: 3.4277 % (at most 2), 24 mV at u_collect0 (89.688, 232.072) [open: tool: ...]
            fail drop/VSS: 3.3581 % (at most 2), 23.5 mV at u_collect1 (241.896, 232.06) [open: tool: ...]
    N/A   antenna, frozen, rebuilt, faults, record
    SIGNOFF OPEN amu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==========  ==========  ==========  ==========================
slack                       SS          TT          FF          T14 (S6) SS / TT / FF
==========================  ==========  ==========  ==========  ==========================
setup, func                 +135.7 ps   +280.1 ps   +353.3 ps   +88.5 / +250.7 / +321.0
hold, func                  +32.1 ps    +19.2 ps    +10.3 ps    +31.2 / +17.1 / +7.4
setup, shift                +679.2 ps   +834.6 ps   +920.5 ps   +481.1 / +700.4 / +824.7
hold, shift                 +32.1 ps    +19.2 ps    +10.3 ps    +31.2 / +17.1 / +7.4
==========================  ==========  ==========  ==========  ==========================

Clock latency 449.8 ps at SS (271.0 ps at FF), skew 42.6 ps, slew 31.0 ps (T14 639.8, 49.9,
32.6), port skew 16.5 ps at SS against 58.8 (0 of 1,960 port registers over), 75,390 placed
cells (T14 80,064), die 176,388.4 um2 (goal at most 176,400), 0 DRC violations in the 368
windows drawn, line and branch coverage 99.8% and 99.7%, mutants 96.7% and 95.0% (survivors 6
and 96, ``mutants.rst``). Power at the typical corner is 223.7 mW (T14 225.1), 199.7 mW of it
in the partitions and memories and 4.9 mW in the top's clock.

The drop is as on T14, since the grid did not change: the four partition nodes read 22.7 to
24.0 mV on VDD and 19.9 to 23.5 mV on VSS, and every other pin of the solution lies within
6.93 mV (0.99%) and 5.59 mV (0.80%), read from the run's voltage files. ``make check-ir`` on
T15g gives 1.53% and 1.52%.

Layout T19, whole run 8 (S12)
-----------------------------

``signoff run signoff/amu.toml -j 4 --record`` (signoff 1.6d) on T19 at commit ecfb17c, with
the partition's run S11 on P4, and flat timing beside it from 34 minutes in: 2 h 10 min, at
most 45.1 GB in the command's process tree (72 MB of it in swap). The testbench now compiles in
about a minute, so bench, coverage, gatesim and mutants finished long before drc. Times in
seconds from the start::

    PASS  lock, size, structure, placement, design, equiv (786), grid (978), crossings (1090),
          bench 16 of 16 (1277), coverage (1495), parasitics, electrical, slack 42 of 42 (1520),
          corners, rtl, lvs (1784), power (1903), macros 15 of 15, gatesim 24 of 24 (2962),
          exceptions, clocks 16 of 16, constrained, sdc (3764), routing (4828), mutants (6450),
          drc 3 of 3 (7714), levels, goals 5 of 5
    OPEN  ir           0 of 2 items passed, 2692 s
            fail drop/VDD: 3.4286 % (at most 2), 24 mV at u_collect0 (89.688, 232.072) [open: tool: ...]
            fail drop/VSS: 3.3593 % (at most 2), 23.5 mV at u_collect1 (241.896, 232.06) [open: tool: ...]
    N/A   antenna, frozen, rebuilt, faults, record
    SIGNOFF OPEN amu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==========  ==========  ==========  ==========================  ==========================
slack                       SS          TT          FF          T15g (S10) SS / TT / FF     T14 (S6) SS / TT / FF
==========================  ==========  ==========  ==========  ==========================  ==========================
setup, func                 +167.8 ps   +300.9 ps   +367.5 ps   +135.7 / +280.1 / +353.3    +88.5 / +250.7 / +321.0
hold, func                  +27.3 ps    +17.0 ps    +8.1 ps     +32.1 / +19.2 / +10.3       +31.2 / +17.1 / +7.4
setup, shift                +568.4 ps   +753.4 ps   +856.1 ps   +679.2 / +834.6 / +920.5    +481.1 / +700.4 / +824.7
hold, shift                 +27.3 ps    +17.0 ps    +8.1 ps     +32.1 / +19.2 / +10.3       +31.2 / +17.1 / +7.4
==========================  ==========  ==========  ==========  ==========================  ==========================

Clock latency 456.0 ps at SS (272.5 ps at FF), skew 36.0 ps, slew 29.5 ps (T15g 449.8, 42.6,
31.0), port skew 13.4 ps at SS against 58.8 (0 of 1,960 port registers over), 74,879 placed
cells, die 176,388.4 um2 (goal at most 176,400), 0 DRC violations in the 368 windows drawn, line
and branch coverage 99.8% and 99.7%, mutants 96.7% and 95.0% (survivors 6 and 96, as in S10).
Power at the typical corner is 223.7 mW, 199.7 mW of it in the partitions and memories and 4.9
mW in the top's clock.

The worst hold path in both modes is the input ``rsp1_flit[111]`` into
``u_xbar.g_link[1].u_link.port_data[111]``, +8.1 ps at FF. Hold is 2.2 to 4.8 ps below T15g's
at every corner and, at SS and TT, 3.9 and 0.1 ps below T14's; at FF, the corner that binds,
it stays above T14's. The routed trim added a pad at the band's root after hold repair, which
puts some 23 ps (SS) and 13 ps (FF) more latency on the capturing register of every input path,
whose reference is a number in the constraints; the derates on that latency explain about 1 ps
of the loss, and the rest was not traced. A hold repair after the trim was not tried.

A trace compared the input ports' hold on T19 and on T15g rebuilt from 10aa2b3, each
timed alone with the open timer on its routed database and the layout's own extraction (not
the sign-off run's), functional mode, worst hold slack of each input class in ps:

===============  =============  =============
input class      FF, T15g/T19   SS, T15g/T19
===============  =============  =============
``req_flit``     +13.0 / +22.0  +40.6 / +59.3
``rsp0_flit``    +16.3 / +14.9  +48.8 / +38.8
``rsp1_flit``    +18.9 / +9.9   +56.5 / +32.8
``rsp2_flit``    +16.4 / +13.7  +52.3 / +53.3
``rsp3_flit``    +16.0 / +16.5  +54.0 / +43.3
``ring_in_flit`` +8.8 / +9.0    +27.6 / +28.5
===============  =============  =============

Both bands carry four pads above their tree (T15g four from the tree step; T19 three from the
tree step and one from the trim), so the band's latency is alike, and the loss is not the pad's
delay itself. The input delay stands at a register near the mean arrival, which the timer takes
early, while the capturing register is taken late, and it gives no reconvergence credit between
them although both clock paths run through the same trunk and band root: on T19's
``rsp1_flit[111]`` at FF the shared part alone reads 138.6 ps early against 158.0 ps late, 19.4
ps of the 33.8 ps between the reference (253.1 ps) and the capturing register
(``port_data[111]``, 286.9 ps). The rest is that register's own later leaf. Which registers
of each link end late differs between the two layouts (``rsp1`` loses 9 to 24 ps, ``req`` gains
9 to 19), and why the hold repair left ``rsp1`` with less margin on T19 was not traced.

The drop is unchanged, since the grid is: the four partition nodes read 22.7 to 24.0 mV on VDD
and 19.9 to 23.5 mV on VSS, and every other pin of the solution lies within 6.93 mV (0.99%)
and 5.59 mV (0.80%), read from the run's voltage files. ``make check-ir`` on T19 gives 1.53%
and 1.52%. The ``amu:ir`` row stays as ``tool:``, and the top cannot reach SIGNOFF PASS while
it stands.

Memory of the whole runs
------------------------

The process tree of each run was sampled every 20 seconds (resident memory of every process
under the command, summed, and the machine's swap in use). The machine has 47 GB of memory and,
for these runs, 40 GB of swap added by hand.

==============================  =====  ==============  ==================================  ==========
run                             jobs   time            peak, process tree                  swap used
==============================  =====  ==============  ==================================  ==========
S11, partition on P4            4      44 min          16.2 GB                             1.8 GB
S12, top on T19                 4      2 h 10 min      45.1 GB                             72 MB
top on T19, stopped at 21 min   2      (stopped)       47.4 GB, 16 minutes in              9.6 GB
top on T19, stopped at 58 min   1      (stopped)       40.0 GB in the first 58 minutes     none
==============================  =====  ==============  ==================================  ==========

The two shorter runs were measurements only, each with an ``--out`` folder of its own, and were
stopped; neither gave a verdict. At two jobs the peak came 16 minutes in, before ``lvs``
finished, and was higher than S12's at four jobs, so fewer jobs alone do not keep the top under
48 GB.
At one job the command's own process held 26.5 GB after 58 minutes, when only ``equiv`` and
``crossings`` had finished; the later checks at one job were not measured, and the whole run at
one job would take several hours. ``make signoff`` ran the top at one job from 245ce7b and at
four jobs again from dc8ac01. Whether the top's run completes on a 48 GB machine without swap
is not shown by any run here.

The release run (S14)
---------------------

``make signoff`` from a fresh clone of dc8ac01 (``release.rst``) ran the top's whole run at
four jobs on the rebuilt T19, whose GDS is byte for byte S12's. SIGNOFF OPEN, 29 passed, open:
ir, in 1 h 50 min; the record check passed 22 of 22, and every figure equals S12's (setup func
SS/TT/FF +167.8/+300.9/+367.5 ps, hold +27.3/+17.0/+8.1 ps, 223.7 mW). The drop's tool row,
tried again, reads as in S12: 3.43% VDD at ``u_collect0`` and 3.36% VSS at ``u_collect1``,
each at the partition's instance node.

The process tree of the whole ``make signoff`` held at most 45.0 GB resident (16:45, the top's
equivalence proofs), with a stopped baseline run beside it for its first 55 minutes; from then
on, swapped memory counted too, at most 43.5 GB.

Baseline on T14 with the corrected limits, second attempt
----------------------------------------------------------

T14 was rebuilt from 78889ef (the commit of S8) in a build folder of its own, with the drop's pending
row of dc8ac01 in place of that commit's empty pending list. The partition's run on that rebuild (P3) was
stopped 55 minutes in, with 14 groups passed, to leave the machine to the release run; the top's
run on T14 was not started. No whole top run on T14 with the corrected limits is on record.


Layout T20: the partitions' drop at its cause
---------------------------------------------

The drop's ``tool:`` row said that the command solved each partition as one node at its
centre. The voltage and current files of S12 show more than that. The command's solver takes
each of a partition's supply pins, the 33 M5 straps of each net, 143 um long and 0.12 um wide,
and draws the partition's whole current (41.5 mW, 59 mA) from the midpoint of each strap,
about 1.8 mA a strap. The instance node that the voltage file lists is the strap nearest the
instance's centre. On T19 the nearest M6 straps cross the upper row's straps 3.39 um below and
5.25 um above that midpoint (2.28 and 6.36 um on the lower row), so the current ran along the
thin M5 strap to two V5 vias of two bar cuts each: on ``u_collect0`` 0.99 mA over 3.39 um of
M5 (12.9 mV) and 0.80 mA through the via (4.7 mV), over an M6 node already 5 mV down. That is
where the 24 mV came from, at the strap's midpoint in every one of the 33 columns alike, while
the grid's own nodes stayed within 7 mV.

In the layout, each partition draws its current all along its straps, through the M2 to M5
vias of every row; with the kit's M5 resistance, a strap fed by the top's M6 every 8.64 um then
drops about 0.5 mV between crossings (a calculation, not a run), and the layout's own solution,
which spreads the current so, reads 1.53%. The command's figure is the sign-off figure, and the
row named a fault of the command where the command's model is only coarser. Rather than leave
the top open on it, T20 (commit 1940348) gives the grid its vias where the command draws the
current: it adds three M6 pairs, VSS and VDD
alternating at 0.384 um, across each row of partitions, centred on the midpoint of the
partitions' M5 supply pins: each net has V5 vias 0.19, 0.58 and 0.96 um from that point, and
each pair joins every M7 strap it crosses. The flow reads the rows from the placed
partitions and the pin midpoint from the partition's abstract, so a moved partition keeps its
band. Nothing else in the flow changed; the partition (P4) is the same.

A first try put the three pairs into the partitions' own grid: the grid generator then gave
that grid the M6 layer over the partitions and cut the top's regular M6 straps at their
halos, so the partitions' straps met M6 only in the band (the regular M6 straps over a row kept
9 of their 75 V5 vias). That build was not judged further; T20 adds the pairs to the core grid, and
every regular M6 strap keeps its 75 vias.

The extra straps take about 2 um of M6 tracks across each row; the top was placed and routed
again from its floorplan, and the router finished with no violation. The flow's own figures
moved as a new placement does: final setup +126.8 ps at SS (T19 +162.0), hold buffers 3,742
after the tree, 1 before routing and 2,019 after global routing, 5,762 in all (T19 5,460, T14
9,530).

Layout T20, whole run 9 (S15)
-----------------------------

``signoff run signoff/amu.toml -j 4 --record`` (signoff 1.6d) on T20 at commit 1940348 with
the drop's pending row taken out (as committed after it), with the partition's run S11 on P4,
and flat timing beside it from 20 minutes in for 25 minutes: 1 h 43 min, at most 49.4 GB in the
command's process tree, resident and swapped (47.1 GB resident, 12 minutes in). Times in
seconds from the start::

    PASS  lock, size, structure, placement, design, equiv 6/6 (274), grid 7/7 (311),
          lvs 7/7 (818), parasitics, electrical 13/13 (1062), slack 42/42, corners (1161),
          crossings (1168), bench 16/16 (1321), power 4/4 (1377), coverage (1384),
          ir 2/2 (1766), rtl (1871), macros 15/15 (1987), gatesim 24/24 (2387), exceptions,
          clocks 16/16, constrained, sdc (2629), routing 6/6 (3151), mutants 2/2 (4828),
          drc 3/3 (6139), levels, goals 5/5
    N/A   antenna, frozen, rebuilt, faults, record
    SIGNOFF PASS amu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==========  ==========  ==========  ==========================  ==========================
slack                       SS          TT          FF          T19 (S12) SS / TT / FF      T14 (S6) SS / TT / FF
==========================  ==========  ==========  ==========  ==========================  ==========================
setup, func                 +138.3 ps   +283.4 ps   +359.9 ps   +167.8 / +300.9 / +367.5    +88.5 / +250.7 / +321.0
hold, func                  +28.5 ps    +16.5 ps    +8.2 ps     +27.3 / +17.0 / +8.1        +31.2 / +17.1 / +7.4
setup, shift                +488.6 ps   +703.1 ps   +823.5 ps   +568.4 / +753.4 / +856.1    +481.1 / +700.4 / +824.7
hold, shift                 +28.5 ps    +16.5 ps    +8.2 ps     +27.3 / +17.0 / +8.1        +31.2 / +17.1 / +7.4
==========================  ==========  ==========  ==========  ==========================  ==========================

The drop passes: 1.47% on VDD (10.3 mV at ``u_collect0``'s node) and 1.40% on VSS (9.8 mV at
``u_collect3``'s), against the top's 2.0%; the four partitions' nodes read 9.9 to 10.3 mV on
VDD and 9.2 to 9.8 mV on VSS, and every standard-cell pin lies within 7.0 mV (1.00%) and 6.0
mV (0.86%), read from the run's voltage files. With the partition's own 0.21% (S11), the levels
add to 1.68% and 1.61%, within 3%. ``make check-ir`` on T20 gives 1.44% and 1.47% (T19 1.53%
and 1.52%). ``signoff/pending`` is now empty for both levels.

The worst setup path at SS is the input ``req_valid`` into ``u_ingress.flit[24]`` (+138.3 ps);
the worst hold path at FF is the ring input ``ring_in_flit[10]`` into
``u_ring.ring_out_flit[10]`` (+8.2 ps), and at SS a scan-in path inside the crossbar (+28.5
ps). Clock latency 457.0 ps at SS (272.3 ps at FF), skew 35.3 ps, clock pin slew 32.8 ps
(T19 456.0, 36.0, 29.5), port skew 13.8 ps at SS, 74,996 placed cells (T19 74,879), cell area
12,287.7 um2, die 176,388.4 um2 (goal at most 176,400), 0 DRC violations in the 368 windows
drawn, line and branch coverage 99.8% and 99.7%, mutants 96.7% and 95.0% (survivors 6 and 96,
as in S12). Power at the typical corner is 224.0 mW, 199.8 mW of it in the partitions and
memories and 5.0 mW in the top's clock.

Against T19, every setup slack is lower (by 29.5 ps at SS in the functional mode, 79.8 ps in
shift), hold is 1.2 ps better at SS, 0.5 ps worse at TT and 0.1 ps better at FF, and the
layout takes 302 more hold buffers; the port registers across the hierarchy keep 15.4 ps (SS)
and 14.7 ps (FF) to the 30 ps limit, against 10.7 and 13.5 ps, and the top's own port
registers spread over 28.7 ps, against 32.9 (``flat_timing.rst``). T20 replaces T19 in the
flow, because its whole run passes. Against T14, the layout that closure compares
with, T20 has fewer hold buffers (5,762 against 9,530), a larger port-register margin (15.4
and 14.7 ps against 4.1) and better setup in the functional mode at every corner, but its
hold is 2.7 ps lower at SS and 0.6 ps lower at TT, and its shift-mode setup 1.2 ps lower at
FF: the condition that a new layout be nowhere worse than T14 is missed by those three
figures, and that is listed.

Release 1.1 run (S17)
---------------------

``make signoff`` from a fresh clone of db24394 (``release.rst``) ran the top's whole run at
four jobs on T20 rebuilt from scratch, whose GDS is byte for byte S15's. SIGNOFF PASS, 30
passed (levels and record among them), in 1 h 47 min; the record check passed 22 of 22, and
every figure equals S15's. The process tree of the whole ``make signoff`` held at most 44.9 GB
resident, 22 minutes into this run, with none of it swapped.

Layout T21 and whole run S20
----------------------------

T21 is the top with the expander and completion arbiter of commit ec47fd6 (member request
and completion credit loops of n+3 edges, the next row read in the cycle that loads the
current atomic, four operand entries), the shift constraints that time ``scan_en`` and
``test_mode`` (6695992) and the outline fixed at RTL freeze (7370242), built in the main build
folder with the flow of T20 on P4. Synthesis gives 49,256 cells and 18,686 flip-flops (T20's
netlist 47,553 cells). A first build at ec47fd6 took its outline from the new netlist, as the
floorplan step then did, and grew the die to 333.4 x 530.8 um; that layout was not judged.

``signoff run signoff/amu.toml -j 4 --record`` (signoff 1.6d) on T21 at commit 7370242,
with the partition's run S19 on P4: 2 h 11 min, at most 55.1 GB in the command's process tree,
resident and swapped (47.2 GB resident, 12 minutes in), with flat timing and the scan-shift
simulations beside it for part of the run. Times in seconds from the start::

    PASS  lock, size, structure, design, placement (72), crossings 7/7 (444), grid 7/7 (581),
          equiv 6/6 (707), lvs 7/7 (970), coverage (1748), parasitics, electrical 13/13,
          slack 42/42, corners (1884), bench 16/16 (2006), macros 15/15 (2012), rtl 7/7 (2098),
          power 4/4 (2264), ir 2/2 (2964), gatesim 24/24 (3251), exceptions, clocks 16/16,
          constrained 19/19, sdc 21/21 (4339), routing 6/6 (5155), mutants 2/2 (6769),
          drc 3/3 (7760), levels, goals 5/5
    N/A   antenna, frozen, rebuilt, faults, record
    SIGNOFF PASS amu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==========  ==========  ==========  ==========================  ==========================
slack                       SS          TT          FF          T20 (S15) SS / TT / FF      T14 (S6) SS / TT / FF
==========================  ==========  ==========  ==========  ==========================  ==========================
setup, func                 +144.4 ps   +282.0 ps   +347.9 ps   +138.3 / +283.4 / +359.9    +88.5 / +250.7 / +321.0
hold, func                  +26.6 ps    +17.0 ps    +10.2 ps    +28.5 / +16.5 / +8.2        +31.2 / +17.1 / +7.4
setup, shift                +887.3 ps   +987.6 ps   +1,040.4    +488.6 / +703.1 / +823.5    +481.1 / +700.4 / +824.7
hold, shift                 +26.6 ps    +17.0 ps    +10.2 ps    +28.5 / +16.5 / +8.2        +31.2 / +17.1 / +7.4
==========================  ==========  ==========  ==========  ==========================  ==========================

The worst setup path at SS is again the input ``req_valid`` into the ingress flit register
(+144.4 ps); the worst hold path at SS and TT runs inside the crossbar from a link buffer's
read pointer to the read select's scan input (+26.6 ps), and at FF from the ring input
``ring_in_flit[3]`` to ``u_ring.ring_out_flit[3]`` (+10.2 ps). The shift mode's worst setup is
now a ring-to-core held word (+887.3 ps at SS), since the constraints of T20's runs left the
shift mode's scan-enable paths untimed and its worst path sat elsewhere; ``scan_en`` itself
keeps more than 4 ns at every register and partition pin (``flat_timing.rst``). The exceptions
audit, the constrained-endpoint check and the crossing bounds pass with the shift mode's
``scan_en`` bound of 10000 ps to the ring clock's scan flip-flops; the top now has 15
exceptions (T20 16).

Clock latency 446.3 ps at SS (266.4 ps at FF), skew 32.7 ps, clock pin slew 37.9 ps (T20
457.0, 35.3, 32.8), port skew 12.6 ps at SS in the functional mode and 20.1 ps in the shift
mode, where every register is a port register. 76,843 placed cells (T20 74,996), cell area
12,648.9 um2, die 176,388.4 um2 (goal at most 176,400), 5,417 hold buffers (3,915 after the
tree, 1,502 after global route; T20 5,762), 0 DRC violations in the 368 windows drawn, 0
router violations. Line and branch coverage 99.8% and 99.7%, mutants 96.7% (29 of 30, 2 more
proved equivalent) and 95.0% (19 of 20, 4 more proved equivalent). Power at the typical
corner is 223.8 mW, 199.4 mW of it in the partitions and memories and 5.2 mW in the top's
clock.

The drop passes: 1.47% on VDD (10.3 mV at ``u_collect2``'s node) and 1.40% on VSS (9.8 mV at
``u_collect3``'s), against the top's 2.0%; with the partition's own 0.21% (S19) the levels add
to 1.68% and 1.60%, within 3%. ``make check-ir`` on T21 gives 1.32% and 1.33%.

All twelve testbench runs pass, the backpressure run with the link checks; the recorded
figures add the two credit loops of 3 edges, 96 member requests in 96 cycles, 1000 ingress
flits per 1000 cycles for one- and two-member groups and no idle member request cycle.

Against T20 the functional setup is 6.1 ps higher at SS and 1.4 and 12.0 ps lower at TT and
FF, and the hold 1.9 ps lower at SS and 0.5 and 2.0 ps higher at TT and FF. Against T14 the
hold is 4.6 ps lower at SS and 0.1 ps lower at TT: the condition that a new layout be nowhere
worse than T14 is missed by those two figures, and that is listed. T21 replaces T20 in the
flow because it carries the mended RTL and its whole run passes.
