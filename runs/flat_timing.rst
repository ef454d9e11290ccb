Flat timing across the hierarchy
================================

``make flat-timing`` times the partition alone, the top alone on the partition's Liberty
view, and the whole design flat (top and four partitions with their own parasitics), in both
modes at SS and FF. Partition inputs come from its sign-off run S2, the top's from layout T9
with parasitics extracted from the routed database.

==================  ==========  ======================  =========  ======================
mode, corner        flat setup  partition / top setup   flat hold  partition / top hold
==================  ==========  ======================  =========  ======================
func SS             +31.5       +99.8 / +54.3           +31.4      +31.4 / +33.4
func FF             +308.1      +292.4 / +324.9         +10.6      +12.4 / +10.6
shift SS            +414.4      +5532.6 / +414.4        +31.4      +31.4 / +33.4
shift FF            +794.4      +5726.1 / +794.4        +11.3      +12.4 / +11.2
==================  ==========  ======================  =========  ======================

Slacks in ps, TNS 0 everywhere. Flat setup at func SS is 22.8 ps worse than the worse level;
its worst boundary path runs from ``u_collect3`` ``cpl_valid`` into the completion arbiter
(+59.7 ps). Hold inside the partition is not worse flat.

The check fails on two findings:

* Port registers (``make port-skew``): at each level alone they lie within 30 ps of their mean,
  but flat at func SS the lower partitions' port registers (``u_collect2``, ``u_collect3``,
  641.7 to 664.6 ps) arrive about 50 ps after the top's (584.6 to 608 ps), so 1,284 registers
  lie more than 30 ps from the 609.9 ps mean. The taps of the trunk differ by about 35 ps, and
  the partition view gives 258 ps of latency where the routed partition's mean is about 241.
  The next clock tree must match the taps to the routed partition and to each other.
* In shift mode the registers behind clock gates whose test enable is held high get no clock
  in the open timer, so they go untimed in this script (a known trap of the timer). Sign-off's
  own timing does time them.

Each check was seen to fail on a planted fault: a 1100 ps clock in a copy of the SDC (flat
setup -44.5 ps), and tripled wire parasitics on ``u_collect0`` (its port registers 761 to 807 ps
against a 628.1 ps mean).

Second run: layouts P3 and T11
------------------------------

``make flat-timing`` and ``make port-skew`` on the partition's layout P3 (parasitics
extracted by the script) and the top's layout T11 (netlist and parasitics from its sign-off
run). Shift sessions now hold each clock gate's test enable at 0 for the timer, so every
register behind a gate has a clock arrival; the first run had left them untimed.

==================  ==========  ======================  =========  ======================
mode, corner        flat setup  partition / top setup   flat hold  partition / top hold
==================  ==========  ======================  =========  ======================
func SS             +64.3       +89.8 / +65.2           +29.4      +33.1 / +29.4
func FF             +303.0      +289.9 / +306.0         +10.5      +13.1 / +10.5
shift SS            +481.8      +5529.5 / +481.8        +29.4      +33.1 / +29.4
shift FF            +820.4      +5725.7 / +820.4        +10.5      +13.1 / +7.8
==================  ==========  ======================  =========  ======================

Both checks pass. Flat setup at func SS is 0.9 ps worse than the top alone. The port group
(5,836 registers: the top's on its ports and partition pins, and each instance's on the
partition's ports) lies within +19.5 ps of its mean at SS and -14.7 ps at FF, against the
30 ps limit (first run: 1,284 registers beyond it). The mirrored trunk branches and the tap
trim of T10 and T11 (``top_route.rst``) closed the finding.

Third run: layouts P3 and T12
-----------------------------

``make flat-timing`` and ``make port-skew`` on P3 and on the top's layout T12 (netlist and
parasitics from its sign-off run). T12 changed only the top's power grid, so its placement,
tree and routing were rebuilt from the floorplan.

==================  ==========  ======================  =========  ======================
mode, corner        flat setup  partition / top setup   flat hold  partition / top hold
==================  ==========  ======================  =========  ======================
func SS             +69.9       +89.8 / +83.8           +31.4      +33.1 / +31.4
func FF             +306.7      +289.9 / +319.3         +9.7       +13.1 / +9.5
shift SS            +461.1      +5529.5 / +461.1        +31.4      +33.1 / +31.4
shift FF            +817.0      +5725.7 / +817.0        +9.7       +13.1 / +8.1
==================  ==========  ======================  =========  ======================

Flat timing passes. The port-register check fails at SS in both modes: 4 of the 5,837 port
registers lie more than 30 ps from the group's mean of 650.3 ps, all in the lower partitions,
the worst ``u_collect2/u_completion.cpl_data[40]`` at 681.5 ps (+31.2 ps). At FF the group lies
within +22.5 ps. By instance, the port registers' mean arrivals at SS are 644.2 ps for the top,
653.8 and 652.3 ps for ``u_collect0`` and ``u_collect1``, and 663.6 and 662.6 ps for
``u_collect2`` and ``u_collect3``.

Cause, from the layout's logs: at the tree step the lower tap took five pads for an estimated
690.6 ps against the band's 698.8 ps; routed and extracted, the lower pair stands +10.9 ps and
the upper pair +3.4 ps from the band registers' mean (675.2 ps). The trim pads only in whole
pads of about 23.5 ps and only adds them, so it left both (under half a pad). It also aims at
the mean of all of the top's registers, while the top's port registers, which this check
judges, arrive about 9 ps before the partitions' upper pair in flat timing. Next: trim against
the port registers' mean, and let the trim take back a tree-step pad or use a pad of about half
the delay. Listed in ``signoff/pending`` as ``port_skew_amu``.

Fourth run: layouts P3 and T14
------------------------------

``make flat-timing`` and ``make port-skew`` on P3 (netlist and parasitics from its whole run
S5) and on the top's layout T14, whose taps are aimed after the top's port registers
(``top_route.rst``, T13 and T14).

==================  ==========  ======================  =========  ======================
mode, corner        flat setup  partition / top setup   flat hold  partition / top hold
==================  ==========  ======================  =========  ======================
func SS             +76.1       +99.8 / +83.5           +31.4      +31.4 / +31.4
func FF             +308.7      +292.4 / +319.3         +9.7       +12.4 / +9.5
shift SS            +461.1      +5532.6 / +461.1        +31.4      +31.4 / +31.4
shift FF            +817.0      +5726.1 / +817.0        +9.7       +12.4 / +8.2
==================  ==========  ======================  =========  ======================

Both checks pass. The flat port group (5,837 registers) lies within -25.7 / +25.9 ps of its
mean of 641.5 ps at SS and -18.5 / +23.6 ps at FF, in both modes. By instance at SS, the port
registers' means are 639.4 ps for the top and 643.2 to 645.1 ps for the four partitions (T12:
644.2, and 652.3 to 663.6). The top's own port registers now bound the group at both ends
(615.8 and 667.4 ps); the top alone, on its ports only, reaches +28.5 ps at SS.

Between the third and fourth runs, the flat func sessions on T13 (taps aimed at the top's port
registers' mean) put the partitions 3.7 to 5.6 ps before the top's port registers and the group
at -21.6 / +30.0 ps (the latest on the crossbar); that run was stopped after those sessions.

Fifth run: layouts P3 and T15g
------------------------------

``make flat-timing`` and ``make port-skew`` at commit eabcdcd on P3 (netlist and parasitics from
its whole run S9) and on the rebuilt T15g (from the top's whole run S10, read while that run
went on, once its parasitics were written).

==================  ==========  ======================  =========  ======================
mode, corner        flat setup  partition / top setup   flat hold  partition / top hold
==================  ==========  ======================  =========  ======================
func SS             +99.8       +99.8 / +135.8          +31.4      +31.4 / +32.1
func FF             +346.7      +292.4 / +353.9         +10.2      +12.4 / +10.2
shift SS            +679.2      +5532.6 / +679.2        +31.4      +31.4 / +32.1
shift FF            +920.5      +5726.1 / +920.5        +10.2      +12.4 / +9.7
==================  ==========  ======================  =========  ======================

Both checks pass, and flat setup is now the partition's own (T14: +76.1 ps flat). The flat port
group (5,835 registers) lies within -11.4 / +20.8 ps of its mean of 447.9 ps at SS and -14.2 /
+20.5 ps of 274.8 ps at FF, in both modes, so the margin to the 30 ps limit is 9.2 ps at SS and
9.5 ps at FF, against 4.1 ps on T14. The latest registers are ``u_collect2``'s (468.7 ps at SS,
295.3 ps at FF). The top's own port registers spread over 29.8 ps at SS (436.5 to 466.3 ps) and
23.2 ps at FF, about half of the 60 ps window (T14: 51.6 ps).

By instance, the port registers' mean arrivals at SS are 447.5 ps for the top and 446.8 to
449.8 ps for the partitions, but at FF 270.4 ps for the top against 276.1 to 284.3 ps for the
partitions: the partitions' insertion shrinks less from SS to FF than the top's trunk does, and
the pairs are aimed at the slow corner. The aim of at least 10 ps to spare is missed by 0.8 ps
at SS and 0.5 ps at FF. The side build of T15g had read +19.6 and +18.0 ps from a sign-off
timing run alone; that build is gone, and the cause of the 1 to 2.5 ps difference was not
found.

Sixth run: layouts P4 and T19
-----------------------------

``make flat-timing`` and ``make port-skew`` at commit e0d87e3 on P4 (netlist and parasitics
from its whole run S11) and on T19 (from the top's whole run S12, read while that run went on,
once its parasitics were written). Flat timing took 30 minutes at four threads.

==================  ==========  ======================  =========  ======================
mode, corner        flat setup  partition / top setup   flat hold  partition / top hold
==================  ==========  ======================  =========  ======================
func SS             +143.6      +143.6 / +168.7         +30.3      +40.7 / +28.1
func FF             +354.4      +299.1 / +367.2         +9.8       +12.8 / +7.8
shift SS            +568.4      +5562.9 / +568.4        +30.3      +40.7 / +24.4
shift FF            +856.1      +5731.2 / +856.1        +9.8       +12.8 / +3.7
==================  ==========  ======================  =========  ======================

Both checks pass. The flat port group (5,834 registers) lies within -13.5 / +19.4 ps of its
mean of 456.1 ps at SS and -16.6 / +16.5 ps of 277.6 ps at FF, in both modes, so the margin to
the 30 ps limit is 10.7 ps at SS and 13.5 ps at FF (T15g on P3: 9.2 and 9.5 ps). The
partitions' port registers now lie within 8 ps of each instance's mean, and the group's ends
are the top's own: 442.6 and 475.5 ps at SS, 32.9 ps apart, and 261.0 and 293.4 ps at FF. The
latest at SS is a crossbar payload register behind a clock gate (``top_clock.rst``, T16 to T19).

==========  =====================  =====================
instance    port registers, SS     port registers, FF
==========  =====================  =====================
top         452.7 (442.6 - 475.5)  269.1 (261.0 - 293.4)
u_collect0  465.4                  288.8
u_collect1  464.1                  287.6
u_collect2  458.2                  290.4
u_collect3  454.4                  286.5
==========  =====================  =====================

The top alone on the partition's views reads 2 to 6 ps less hold at FF than flat timing (+7.8
and +3.7 ps in the two modes against +9.8 flat), since a view's clock tree paths stand for the partition's
registers as a whole. The check of the same sessions with the top's parasitics extracted by the
check itself, before S12, had read 11.1 and 13.6 ps of margin.

Seventh run: layouts P4 and T20
-------------------------------

``make flat-timing`` and ``make port-skew`` at commit 1940348 on P4 (netlist and parasitics
extracted by the check from the routed partition) and on T20 (from the top's whole run S15,
read while that run went on, once its parasitics were written). Both took 25 minutes at four
threads.

==================  ==========  ======================  =========  ======================
mode, corner        flat setup  partition / top setup   flat hold  partition / top hold
==================  ==========  ======================  =========  ======================
func SS             +133.0      +133.1 / +134.8         +28.5      +40.8 / +28.5
func FF             +347.9      +300.3 / +358.4         +8.2       +13.7 / +8.2
shift SS            +488.6      +5560.3 / +488.6        +28.5      +40.8 / +28.5
shift FF            +823.5      +5731.0 / +823.5        +8.2       +13.7 / +6.9
==================  ==========  ======================  =========  ======================

Both checks pass. Flat setup at SS (+133.0 ps) is the partition's own worst path as the check
extracts it; the top alone reads +134.8 ps (T19 +168.7), and the worst path across a partition
boundary, from ``u_collect2``'s completion data to the top's completion register, +161.0 ps.
The flat port group
(5,833 registers) lies within -14.1 / +14.6 ps of its mean of 456.4 ps at SS and -15.3 / +14.1
ps of 277.4 ps at FF, in both modes, so the margin to the 30 ps limit is 15.4 ps at SS and 14.7
ps at FF (T19: 10.7 and 13.5 ps). The top's own port registers spread over 28.7 ps at SS (442.3
to 471.0 ps) and 19.7 ps at FF (262.1 to 281.8 ps), under half of the 60 ps window (T19: 32.9
and 32.4 ps).

==========  =====================  =====================
instance    port registers, SS     port registers, FF
==========  =====================  =====================
top         454.2 (442.3 - 471.0)  270.8 (262.1 - 281.8)
u_collect0  462.1                  284.5
u_collect1  461.0                  283.4
u_collect2  457.3                  288.5
u_collect3  456.2                  287.3
==========  =====================  =====================

The partition-alone columns differ from S11's figures by up to 10.5 ps of setup (+133.1 against
+143.6 at SS) because the check extracted the partition itself: the build folder of T20 held
a copy of S11's report, not its parasitics.

Eighth run: layouts P4 and T21
------------------------------

``make flat-timing`` and ``make port-skew`` at commit 7370242 on P4 (netlist and parasitics
extracted by the check from the routed partition) and on T21 (from the top's whole run S20,
read while that run went on, once its parasitics were written). Flat timing took 28 minutes
at four threads beside S20; the port check reused its sessions.

==================  ==========  ======================  =========  ======================
mode, corner        flat setup  partition / top setup   flat hold  partition / top hold
==================  ==========  ======================  =========  ======================
func SS             +133.0      +133.1 / +141.1         +26.6      +40.8 / +26.6
func FF             +338.1      +300.3 / +349.1         +10.2      +13.7 / +10.2
shift SS            +791.9      +5060.2 / +791.9        +26.6      +40.8 / +26.6
shift FF            +948.3      +5540.3 / +948.3        +10.2      +13.7 / +10.2
==================  ==========  ======================  =========  ======================

Both checks pass. The worst setup path across a partition boundary in the functional mode
runs from ``u_collect3``'s completion valid into the top's completion register (+160.1 ps at
SS), and the worst hold path from the top's crossbar into a partition's response register
(+53.6 ps at FF). In the shift mode ``scan_en`` now reaches every scan flip-flop of both
levels as a timed input: flat, its worst path runs from the top's pin to a scan flip-flop in
``u_collect2`` with +4,064.3 ps at SS and +5,055.4 ps at FF against the 40% budget.

In the functional mode the flat port group (5,833 registers) lies within -11.4 / +12.4 ps of
its mean of 445.1 ps at SS and -14.9 / +14.7 ps of 271.0 ps at FF, 17.6 and 15.0 ps from the
30 ps limit (T20: 15.4 and 14.7 ps). The top's own port registers spread over 23.8 ps at SS
(433.7 to 457.5 ps) and 21.6 ps at FF (256.1 to 277.7 ps). Because ``scan_en`` is now a timed
input of the shift mode, every register of both levels is a port register there: the shift
mode's group holds all 71,275 registers and lies within -12.8 / +19.9 ps of its mean of 446.5
ps at SS and -20.0 / +9.7 ps of 276.1 ps at FF, so the margin to the limit is 10.1 ps at SS
and 9.9 ps at FF. That group is the whole clock tree's spread, with the top's latest
registers at 466.4 ps (SS) and its earliest at 256.1 ps (FF); the 10 ps aim is missed by
0.1 ps at FF in the shift mode.

==========  =====================  =====================
instance    port registers, SS     port registers, FF
==========  =====================  =====================
top         444.0 (433.7 - 457.5)  264.6 (256.1 - 277.7)
u_collect0  447.7                  277.4
u_collect1  446.1                  275.9
u_collect2  446.9                  282.7
u_collect3  445.3                  281.1
==========  =====================  =====================

The port register figures are of the functional mode. The partition-alone columns are the
check's own extraction of P4, as in the seventh run.
