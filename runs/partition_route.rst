Partition clock tree, routing and sign-off
==========================================

Layout runs
-----------

The partition's tree is built with the clock wires estimated on M5 (the platform's default
of 51 ohm/um was far above the 19 that M5 gives), skew held to 30 ps, and the memories'
clock pins on the register tree rather than on a tree of their own. Timing is repaired after
the tree at both corners with the SDC read again (``set ::clock_tree_built 1``).

=====  ==========================================================  ==============  ===========  ======  ===========
run    change                                                      CTS setup/hold  GRT setup    DRC     final setup
=====  ==========================================================  ==============  ===========  ======  ===========
P1     first tree, hold margin 10 ps, clock slew aim 60 ps          +52.2 / +10.1   +31.5        0       +54.7
P2     buffers on ``scan_out``, hold margin 16 ps                   +39.1 / +16.0   --           0       +35.0
P3     clock slew aim 42 ps                                        +86.9 / +16.0   +47.8        0       +89.1
=====  ==========================================================  ==============  ===========  ======  ===========

Figures are the flow's own at the slow corner, in ps. P3 routes with no violation, at 59.2%
utilization and 482,845 um of wire; global routing's tightest spot is 96%.

Sign-off run 1 (layout P1)
--------------------------

The whole run took 37 minutes and failed. Slack passed at every corner (functional setup at SS
+73.0 ps, hold at SS +24.6 ps, setup at FF +296 ps, hold at FF +5.6 ps). The failing items were:

* ``electrical port_buffers``: ``scan_out[0..3]`` had no buffer. The stitch script now puts
  one on each scan output (P2).
* ``clocks slew/func/TT``: 61.9 ps at ``u_write_buffer.data[8][106]/CLK``, 17 of 13,208 clock
  pins over the 60 ps limit. The tree now aims at 42 ps (P3).
* ``structure unread_input``: ``test_mode``. The partition has no clock gate, so the port is
  listed under ``[[allow]]`` with that reason.
* ``gatesim``, ``power``, ``ir``: the bench stopped with "no macro model at
  u_collect0.u_check". The netlists name the macro instances differently from the RTL, and
  the bench's macro registry matched paths literally. It now finds the owner and the wrapper
  anywhere in the name.
* ``mutants``: the pending row had become stale (the bench now catches 28 of 30 and 18 of
  20), so it was removed.
* ``record``: no row yet in ``runs/signoff.csv``.

Sign-off run 2 (layout P3)
--------------------------

30 minutes. The clock slew and the scan output buffers now pass:

================================  ==========
item                              figure
================================  ==========
setup, func, SS                   +99.8 ps
hold, func, SS                    +31.4 ps
setup, func, FF                   +292.4 ps
hold, func, FF                    +12.4 ps
setup, shift, SS                  +5,532 ps
clock pin slew, TT (limit 60)     57.96 ps
port register skew, SS            18.7 ps (limit 58.8)
coverage, lines and branches      100%, 100%
mutants, all and control          28 of 30, 18 of 20
cells (size check)                48,573 (at most 72,000)
DRC, LVS, routing, antenna        clean
================================  ==========

It still failed on the items of run 1 that were not in the layout (``structure``, ``gatesim``,
``power``, ``ir``, the stale mutant row and ``record``), which were mended afterwards as above.
A third run is needed to show them closed.

Sign-off run 3 (layout P3, S3 in the table)
-------------------------------------------

``signoff run signoff/amu_collect.toml -j 6 --record`` on the same layout P3, rebuilt at the
pinned thread count with the same step keys, 51 minutes. Report summary, as printed::

    PASS  lock, placement, size, structure, grid, design, lvs, crossings, electrical,
          parasitics, slack (36 of 36), corners, equiv, rtl, power, coverage, routing,
          exceptions, constrained, clocks, sdc, bench (14 of 14), ir, macros, drc,
          gatesim (22 of 22), mutants, goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    SIGNOFF PASS amu_collect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==========
item                              figure
================================  ==========
setup, func, SS / TT / FF         +99.8 / +247.8 / +292.4 ps
hold, func, SS / TT / FF          +31.4 / +20.3 / +12.4 ps
setup, shift, SS                  +5,532 ps
clock pin slew, TT (limit 60)     57.96 ps
clock skew                        23.1 ps
port register skew                18.7 ps
mutants, all and control          93.3%, 95.0%
power (TT, with bench activity)   41.5 mW, of it 21.8 mW in the memories
IR drop                           1.26 mV (0.18%)
================================  ==========

The figures stand in ``runs/signoff.csv``, written by the command.

Sign-off run 4 (layout P3, S5 in the table)
-------------------------------------------

The GDS that S3 judged had been streamed again after that run, and the stream writes its date
into the file, so the top's ``levels`` check found no partition run on the GDS that it holds.
The GDS step now clears the stream dates (``flow/gds_no_dates.py``; two streams of P3 compare
equal byte for byte), and ``signoff run signoff/amu_collect.toml -j 4 --record --out
build/signoff_full/amu_collect`` ran whole on that GDS at commit 0fdcff8, beside the top's
layout runs and flat timing: 1 h 26 min. Report summary (groups in the order printed)::

    PASS  lock, size, structure, design, placement, lvs, equiv, parasitics, electrical,
          slack (36 of 36), corners, bench (14 of 14), grid, crossings, routing, rtl, macros,
          power, coverage, exceptions, constrained, clocks, sdc, ir, gatesim, drc, mutants, goals
    N/A   rebuilt, frozen, antenna, levels, faults, record
    SIGNOFF PASS amu_collect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals S3's: setup func SS / TT / FF +99.8 / +247.8 / +292.4 ps, hold func SS / TT
/ FF +31.4 / +20.3 / +12.4 ps, setup shift SS +5,532 ps, clock pin slew 57.96 ps, clock skew
23.1 ps, port register skew 18.7 ps, mutants 93.3% and 95.0%, power 41.5 mW, IR drop 1.26 mV
(0.18%). The command wrote the same 19 figures to ``runs/signoff.csv``.

Whole run 5 (S7) with the die-area goal
---------------------------------------

The locked limits gained a goal on the die area at the outline frozen with the RTL (at most
20,700 um2). ``signoff run signoff/amu_collect.toml -j 4 --record`` ran whole on P3 at commit
0c00014 (signoff 1.6d), beside the top's layout work, in 1 h 30 min; the process tree of the
command took at most 18.6 GB (sampled every 20 s from 13 minutes after its start). Verdict:
SIGNOFF PASS, 28 groups, goals included (die area 20,686.8 um2). Every timing, power and drop
figure equals S5's, and the command's record in ``runs/signoff.csv`` did not change. Its report
now stands in ``build/signoff/amu_collect``, the folder that a whole run writes by default and
that the top's levels check reads.

Whole run 6 (S9) on the rebuilt P3
----------------------------------

A machine stop cleared the build folder. The flow rebuilt P3 from the committed scripts, and
``signoff run signoff/amu_collect.toml -j 4 --record`` ran whole on it at commit 10aa2b3
(signoff 1.6d), beside two CI trials and, in its last 25 minutes, the top's whole run: 2 h 19
min, at most 13.8 GB in the command's process tree. Report summary::

    PASS  lock, size, structure, grid, design, placement, crossings, equiv, lvs, parasitics,
          electrical, slack (36 of 36), corners, rtl, routing, bench (15 of 15), macros,
          coverage, exceptions, constrained, clocks, sdc, power, ir, drc, gatesim, mutants, goals
    N/A   antenna, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS amu_collect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing and drop figure equals S7's: setup func SS / TT +99.8 / +249.9 ps, hold func SS /
TT / FF +31.4 / +20.3 / +12.4 ps, port register skew 18.7 ps at SS (0 of 642 over 58.8 ps),
clock pin slew 57.96 ps, drop 0.16% VDD and 0.18% VSS. Mutants caught 28 of 30 and 19 of 20.
Power is 41.50 mW (S7 41.48), since the bench's workload run now ends with the entry sweeps;
that is the one figure that the record in ``runs/signoff.csv`` changed.

Layout P4: a clock buffer for each memory, and whole run 7 (S11)
----------------------------------------------------------------

The port-register check across the hierarchy on P3 and T15g (``flat_timing.rst``, fifth run)
had its late end at six of the partition's port registers (``u_completion.cpl_data[40]``,
``[47]``, ``[179]``, ``[180]``, ``[187]`` and ``[189]``), 12 to 14 ps after every other register
of the partition. They sat on five leaf nets that each also clocked a memory. The flow joined
each memory's clock pin to the nearest leaf net once the tree stood, and that pin loads 25 fF,
as much as 55 register clock pins. The five leaves (BUFx8, 30 to 33 registers each) drove 39 to
44 fF with a 78 ps edge at SS against 38 ps on the other leaves::

    clkbuf_leaf_39_clk_core  BUFx8: A 186.1/213.5  Y 236.4/272.8  slew 78.0   (memory u_data0)
    clkbuf_leaf_270_clk_core BUFx8: A 188.9/216.4  Y 226.0/261.4  slew 38.0   (registers only)

P4 gives each memory a clock buffer of its own (BUFx8), fed from the net that drives the nearest
leaf buffer, as the top already does for its eight memories. The five memories now see their
clock at about the time the leaves' registers do, and the leaves clock only registers.

``signoff run signoff/amu_collect.toml -j 4 --record`` ran whole on P4 at commit 2b501ef
(signoff 1.6d) in 44 minutes, with the process tree at most 16.2 GB and a CI trial beside it
for its first 19 minutes. Verdict: SIGNOFF PASS, 28 groups, both goals included. The run is
shorter than S9's 2 h 19 min because the testbench now compiles in about a minute.

===============================================  ==================  ==================
figure                                           P3 (S9)             P4 (S11)
===============================================  ==================  ==================
setup, func, SS / TT / FF (ps)                   +99.8 / +249.9 /    +143.6 / +255.1 /
                                                 +292.4              +299.2
hold, func, SS / TT / FF (ps)                    +31.4 / +20.3 /     +40.7 / +24.2 /
                                                 +12.4               +12.7
setup, shift, SS (ps)                            +5,532              +5,563
clock skew, port register skew at SS (ps)        23.1, 18.7          8.6, 4.0
clock pin slew at TT (ps)                        58.0                30.7
port registers about their mean, slow view (ps)  -4.1 / +17.9        -3.8 / +4.2
static drop VDD / VSS                            0.16% / 0.18%       0.21% / 0.21%
power at TT (mW)                                 41.50               41.51
mutants caught                                   28 of 30, 19 of 20  28 of 30, 19 of 20
flow's final setup at SS (ps)                    +89.1               +127.6
===============================================  ==================  ==================

The worst drop points are now the memory clock buffers themselves (1.47 mV at
``clock_memory_36090``), well within the partition's 1.0% share. The memory clock pins still
arrive after the registers (267.7 ps at ``u_check.u_macro/clk`` against 222.6 ps at the
earliest register in the flow's final report, where P3 read 280.6 ps); the memories' launch
and capture paths keep their slack at every corner in S11.

Release run S13
---------------

The release run (``release.rst``: ``make signoff`` from a fresh clone of dc8ac01) rebuilt P4
from scratch, with a GDS byte for byte S11's, and ran the partition's whole sign-off at four
jobs in 35 minutes: SIGNOFF PASS, 29 groups passed, record 21 of 21, every figure equal to
S11's.

Release run S16
---------------

Release 1.1's run (``release.rst``: ``make signoff`` from a fresh clone of db24394) rebuilt P4
from scratch, again with a GDS byte for byte S11's, and ran the partition's whole sign-off at
four jobs in 32 minutes: SIGNOFF PASS, 29 groups passed, record 21 of 21, every figure equal to
S11's.

Run S18: shift mode with timed scan enable
------------------------------------------

The shift constraints used to hold ``scan_en`` and ``test_mode`` at 1 by case analysis, and
the functional mode holds them at 0, so neither pin was timed in any mode and the scan
enable tree had no bound. From commit 9e7a76b the shift mode times both pins as inputs with
40% of the 10 ns shift period outside the block, like every other shift port. The partition
has no clock gate, so ``test_mode`` still reaches nothing.

``signoff run signoff/amu_collect.toml -j 4 --record`` ran whole on P4 (rebuilt from the
committed scripts, GDS byte for byte the earlier P4) at commit 9e7a76b in 43 minutes, with
the process tree at most 17.8 GB. Verdict: SIGNOFF PASS, 28 groups, both goals included.
Its testbench runs were the twelve of that commit, before the link checks joined the
backpressure run; S19 below repeats the partition with them.

================================  ======================  ======================
figure                            S11                     S18
================================  ======================  ======================
setup, shift, SS / TT / FF (ps)   +5,563 / +5,678 /       +5,076.3 / +5,379.7 /
                                  +5,731                  +5,545.6
worst shift setup path            a port register         ``scan_en`` to a scan
                                                          flip-flop's SE pin
timed endpoints                   54,088                  67,296
power at TT (mW)                  41.51                   41.42
================================  ======================  ======================

Every functional slack, the hold in both modes, skew, slew, drop and the mutant count are
equal to S11's. Power moves by 0.1 mW because the testbench activity comes from the top's
changed expander and completion arbiter. In the routed layout the scan enable reaches the
last scan flip-flop through ten buffers and inverters in 813 ps, and its hold at the SE pins
has at least 182 ps to spare.

Run S19: the clean run of 60d56a9
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 60d56a9, with an empty
build folder and an empty HOME (``release.rst``), rebuilt P4 with a GDS byte for byte S11's
and ran the partition's whole sign-off at four jobs in 43 minutes, with the testbench's link
checks in its backpressure run: SIGNOFF PASS, 28 groups, the process tree at most 18.0 GB.
Every figure equals S18's, and the record gains the five figures of the link checks
(completion and member request credit loops of 3 edges, 96 member requests in 96 cycles,
1000 ingress flits per 1000 cycles with one- and two-member groups, and no idle member
request cycle between two-member atomics). The commits after 60d56a9 change the top's
constraints and the outline step, whose fixed partition core rebuilds the same GDS, so S19
judges the partition of the final commit.
