Top clock and hold repair
=========================

T12 to T14 inserted 9,530 hold buffers at the top (5,196 after the tree, 4,334 after global
routing), and the top's registers saw 639.8 ps of clock latency with 49.9 ps of skew at the slow
corner (whole run S6). The top's own port registers spread over 51.6 ps of the 60 ps that the
port-register limit allows, so the group across the hierarchy passed with 4.1 ps to spare. This
record traces the hold paths of T14, names the causes, and follows the layouts T15a to T15g that
were built against them.

Census of T14
-------------

``make hold-census CENSUS_RUN=<run>`` follows every hold buffer to the pin that its chain ends on
and reports the worst hold path into each end at the fast corner, from a sign-off run's netlist and
parasitics. On S6 (T14):

==========  ========  =====  ==========  ==============  =================  ===============
start       end unit  ends   hold cells  slack without   capture - launch   CRPR mean, ps
                                         buffers, mean   clock, mean, ps
==========  ========  =====  ==========  ==============  =================  ===============
port        u_xbar      907       6,373          -37.2               58.8              0.0
register    u_xbar      509         989          +13.6               55.7            -26.4
port        u_ingress   233       1,012          -18.0               42.1              0.0
register    u_expand    247         477           +3.6               50.8            -27.8
register    u_hazard    130         260           +2.1               48.6            -29.2
others                  ...         419
==========  ========  =====  ==========  ==============  =================  ===============

Port paths carry about three quarters of the buffers. A typical one, ``rsp3_flit[179]`` into
``u_xbar.g_link[3].u_link.port_data[179]`` at FF:

- The input's budget counts from the register nearest the mean arrival of all the top's
  registers (a crossbar payload register behind its clock gate): 356.8 ps, early and derated.
- The capturing port register is reached through eleven levels of the band's tree: 427.3 ps,
  late and derated. A port path shares no clock path with its reference, so no pessimism is
  given back. Of the 70.5 ps between them, about 38 ps is the two 5% derates on some 390 ps of
  latency, and about 32 ps is the port register's own place, late in the tree.
- With 8 ps of uncertainty and 6.8 ps of hold time, the data needs about 85 ps from the port.
  The port and its input buffer give about 45 ps, so repair added two buffers.

The input's minimum delay of 0 against the mean is the specification's (the locked limits hold it
at 0 or less), so the constraints are no cause that can be changed. What can change is the
latency, which sets the derate, and where the port registers sit against the mean.

Register paths into the crossbar run from the link port registers into the payload registers of
each link entry, which sit behind the entry's clock gate. The gated branches were built first,
each as a gate and four levels (28 buffers for 264 registers spread over the link's width), and
the band's tree was then balanced against them: the gates hang three levels below the band's root
and the ungated registers eight levels further down, so launch and capture part high in the tree.

Causes
------

1. Insertion delay. ``clk_core`` entered at the south edge, 230 um of trunk below the band that
   holds 17,928 of the top's registers, and the band's tree from a root at its foot took eleven
   levels. The lower partitions, nearest the pin, needed five pads to wait for the band.
2. Port registers late against the mean. The link port registers at the east end of the band
   sat 11.6 ps after the all-register mean at SS, and the top's port registers spread over
   51.6 ps.
3. Hold repair on shared gates. Buffers for the flit's hold were put after the gate where the
   flit and its valid meet, on the valid's setup path, which was the worst setup path of T14
   (``req_valid`` into ``u_ingress.flit``, +88.5 ps).

Layouts
-------

Each layout below was built by the flow from a commit of its scripts in a build folder of its
own and checked by ``signoff run --only slack`` (and ``clocks`` on T15a); the port registers were
judged by ``make port-skew``. Hold buffers count both repairs. Slack is in ps, setup at SS and
hold at FF, functional mode.

=====  ==========================================================  =======  ======  =====  ===============
run    change                                                      hold     setup   hold   port group, SS
                                                                   buffers  SS      FF     worst off mean
=====  ==========================================================  =======  ======  =====  ===============
T14    south entry, band root at the band's foot                   9,530    +88.5   +7.4   +25.9
T15a   north entry, band root at the band's middle, BUFx12 every   6,088    +88.9   +9.5   --
       50 um
T15b   trunk of BUFx16f every 100 um                               5,606    --      --     --
T15c   routed trim pads the band's root for a late pair with no    5,606    +62.5   +10.4  +23.7
       pad
T15d   tree skew limit 15 ps in place of 30                        6,190    --      --     --
T15e   T15c, hold repair keeps 90 ps of setup slack                6,015    +123.5  +8.8   --
T15f   T15c, the pairs' aim computed by the flow                   5,730    +103.0  +9.9   --
T15g   T15f with the 90 ps setup margin of T15e                    5,411    +135.7  +10.3  +19.6
=====  ==========================================================  =======  ======  =====  ===============

- T15a: with the pin above the band, the band's registers came at 538.8 ps and 40.9 ps of skew
  (sign-off clocks check) against 639.8 and 49.9. The lower pair, now farthest from the pin, set
  the insertion: the band's root took seven pads at the tree step.
- T15b: repeaters of BUFx16f every 100 um brought the lower pair's registers from 591.7 to
  494.0 ps at the tree step. Once routed, the lower pair came 23.7 ps late with no pad to remove.
- T15c: the trim now pads the band's root in that case (one pad; pairs +0.2 and -0.0 ps). Setup
  fell to +62.5 ps: the worst path was ``req_valid`` into ``u_ingress.flit[90]`` with four hold
  buffers after its AO32 and two more on ``req_valid`` itself.
- T15d: a skew limit of 15 ps gave a deeper tree on the tree step's estimate (307 to 330 ps
  from the root, against 279 to 304 on T15a) and more hold buffers, so it was dropped.
- T15e: ``SETUP_SLACK_MARGIN = 90`` restored setup (+123.5 ps) for 400 more hold buffers, and
  left hold at SS at +30.1 ps against T14's +31.2.
- T15f: the flow computes the pairs' aim (``pair_aim`` in the tap script) from the top's port
  registers as it clocks them and the spread of the partition's port registers, which the
  partition's views step writes (-4.1 to +17.9 ps about their mean at SS). It aims +2 to +4 ps
  after the top's port registers' mean, where T13's figure was +9.5 ps.
- T15g: both. Every slack of the sign-off slack check is at or above T14's (setup SS +135.7, TT
  +280.1, FF +353.3; hold SS +32.1, TT +19.2, FF +10.3; shift setup +679.2 at SS).

Census of T15g
--------------

=========  ========  =====  ==========  ==============  =================  ======
start      end unit  ends   hold cells  slack without   capture - launch   CRPR
                                        buffers, mean   clock, mean, ps    mean
=========  ========  =====  ==========  ==============  =================  ======
port       u_xbar      721       2,651          -25.1               40.1     0.0
register   u_xbar      683       1,038          +11.1               45.1   -16.3
port       u_ingress   252         794          -10.9               32.0     0.0
register   u_hazard    112         165           +3.8               41.4   -23.4
register   u_expand    136         176           +3.6               43.4   -22.9
=========  ========  =====  ==========  ==============  =================  ======

- Clock at the top's registers, FF, midway between early and late: mean 271.0 ps, spread 33.0
  ps (T14: 380.9 and 41.2).
- Port registers across the hierarchy (``make port-skew``): worst +19.6 ps from the group's mean
  at SS and +18.0 at FF (limit 30; T14 +25.9 and +23.6). The top's own port registers spread
  over 30.7 ps at SS (436.3 to 467.0) and 22.9 ps at FF.
- The worst hold paths at FF run between registers of the expansion unit (``mreq_flit`` into
  ``mreq_flit`` and ``current_operand``), +10.3 ps.

What stays: each response and ingress input still needs about two buffers. The derates on 271 ps
of latency come to about 27 ps, and with uncertainty and hold time a port path needs some 42 ps
against the 20 ps of its port and input buffer. Below that, only less latency helps, and the lower
partitions' own 241 ps now set it.

T15g rebuilt on the main line
-----------------------------

The build folder was cleared by a machine stop, and ``make gds LEVEL=amu THREADS=4`` at commit
10aa2b3 (scripts of 1ebc3ae) rebuilt both levels from nothing in about seven minutes. The top came
out as T15g: 3,619 hold buffers after the tree and 1,792 after global routing (5,411 in all), and
the flow's final setup slack +125.57 ps, both as in the side build. The project's own checks on
this rebuild:

================================  ======================================================
check                             result on T15g
================================  ======================================================
``make check-floorplan``          PASS, 56.7% of the core, 17 of 17 chains traced
``make check-bumps``              PASS, the sign-off bump list equals the layout's
``make check-ir``                 PASS, 1.53% VDD and 1.52% VSS at SS (T14 1.60%, 1.55%)
``make check-vt``                 PASS, SLVT 4.6% of cells (T14 3.5%)
``make scan-shift``               PASS, 17 of 17 chains flushed (484 s)
``make bench-4state``             BENCH PASS
================================  ======================================================

Flat timing and the whole sign-off run need the sign-off run's netlist and parasitics, and
follow in ``top_signoff.rst``. The layouts T15a to T15f were built from intermediate versions of
the scripts in separate folders and are not kept.

The routed picture of T15g is ``amu_route_t15g.png`` (the flow's picture step, reduced to
480 pixels wide); the clock pin now stands at the middle of the north edge.

Layouts T16 to T19 on the partition's P4
----------------------------------------

P4 (``partition_route.rst``) took the partition's port registers from -4.1 / +17.9 ps about
their mean to -3.8 / +4.2 ps. The top was then built on it four times, each from the committed
scripts in the main build folder, and judged by the flat port-register group (``make
port-skew``, functional mode, the partition's netlist and parasitics from its run S11 and the
top's extracted by the check itself). The tree and hold repair are the same in all four (5,460
hold buffers, 3,570 after the tree and 1,890 after global routing); only the routed tap trim
differs.

=====  ==========================================================  ========  ===============  ===============
run    change                                                      flow      port group, SS   port group, FF
                                                                   setup     (margin to 30)   (margin to 30)
=====  ==========================================================  ========  ===============  ===============
T15g   on P3 (S10)                                                 +125.6    -11.4 / +20.8    -14.2 / +20.5
                                                                             (9.2)            (9.5)
T16    T15g's scripts on P4                                        +159.3    -18.8 / +15.9    -20.8 / +23.7
                                                                             (11.2)           (6.3)
T17    trim to the mean of the offsets at SS and FF                +160.8    -17.1 / +15.8    -18.7 / +22.2
                                                                             (12.9)           (7.8)
T18    T17, a padless pair late after its swaps delays the band    +160.8    as T17           as T17
T19    T18, a second trim pass on the routed result                +162.0    -13.5 / +18.9    -16.4 / +15.4
                                                                             (11.1)           (13.6)
=====  ==========================================================  ========  ===============  ===============

- T16: with the partition's late tail gone, the flow's aim put the pairs 12.9 ps after the top's
  port registers (T15g 4.2 ps), toward the top's own late end. At SS that is right, but at FF
  the pairs' port registers came 23 to 32 ps after the top's against 15 to 19 ps at SS. From the
  clock pin to a partition pin the clock runs along the trunk's long wires, whose delay shrinks
  less from SS to FF than the band tree's cells do: the pairs' top-level paths keep about 0.67
  of their SS delay at FF, the band's paths 0.59.
- T17: each pair is trimmed to the mean of its offsets from an aim at SS and one at FF, both
  from the top's port registers as the layout clocks them and the partition's views and spreads
  at that corner. The upper pair came to -4.2 / +3.7 ps. The lower pair has no pad of its own;
  the swap of its tap to BUFx12f was judged to bring it to +2.7 ps, and it came out at +2.8 /
  +12.2 ps once routed, because the pass judges the changed nets on their old wires.
- T18: a padless pair that stays late after its swaps now delays the band by a pad. The pass
  judged the lower pair at +2.7 ps, under the 6 ps that calls for it, so T18 equals T17.
- T19: where a pair is still more than 6 ps off once routed, the trim runs a second pass. It
  added a pad at the band's root and one to the upper pair, and turned the lower tap back to
  BUFx12: lower pair -15.1 / +2.2 ps, upper pair -3.9 / +3.9 ps (flow's figures at SS / FF).

The port-register group keeps 11.1 ps to the limit at SS and 13.6 ps at FF, against the aim of
10 ps. What limits SS now is the top's own port registers, which span 32.4 ps at SS and 31.8 ps
at FF, a little over half the 60 ps window (T15g 29.8 and 23.2 ps on S10). Their late end is
four crossbar payload registers behind clock gates (``u_xbar.g_link[1].u_link.g_entry[2]`` and
three others) whose gated trees come out 15 to 21 ps late on average once routed; the 32 gated
trees' means spread from -6 to +24 ps about the top's port registers at SS. On the tree step's
estimate the same trees spread from -13 to +14 ps, so the spread grows with routing, and no step
balances the gated trees against the band after they are routed.
