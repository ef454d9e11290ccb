Top clock tree and routing
==========================

The top's clock runs up a trunk in the channel between the partition columns and taps the
four partition clock pins, with the top's own insertion matched to the partition's internal
latency read from its timing view (258 ps at SS).

=====  =====================================================================  ==================================  ============
run    change                                                                 result                              final setup
=====  =====================================================================  ==================================  ============
T1     routed partition views at placement                                    placed repair -338 ps: the ideal    stopped
                                                                              top clock did not see the
                                                                              partition's 246 ps of latency
T2     ideal latency of 246 ps on ``clk_core``                                placed -345 ps, tree stopped with   failed
                                                                              trunk cells off the site grid
T3     partition clock pins ideal at 0 instead                                CTS -497 ps: trunk segments of      stopped
                                                                              150 um (slew 158 ps), gated
                                                                              branches 250 ps late
T4     repeaters every 50 um, gated trees built first                         registers within 42 ps              +80.4
T5     routed partition views, clock slew aim 42 ps                           147 tracks over (all with free      +101.5
                                                                              tracks), 0 DRC
T6     leaves drive 32 pins (T5 had 254 clock pins over 50 ps at SS)          --                                  +66.8
T7     a BUFx8 of its own for each memory clock pin                           --                                  +48.8
T9     gated trees held as built, no SLVT clock buffer (T8 had 1,010)         0 DRC                               +51.7
T10    trunk branches midway into mirrored up and down branches; taps          partitions' registers within 5 ps   +56.9
       matched on global-route parasitics, then trimmed on the routed and     of the band's mean at SS (T9: 12
       extracted top                                                          and 50 ps late), 0 DRC
T11    scan chains run one clock gate's flops after another                   hold buffers 6,667 (T10: 18,990),   +57.0
                                                                              0 DRC
T12    top mesh: M8 and M9 straps of 1.8 um every 5.6 um, M7 every 10.8 um    drop estimate with the partitions'  +78.0
                                                                              power 1.60% VDD, 1.55% VSS (T11
                                                                              on the same count: 2.92%), 0 DRC
T13    taps aimed at the top's port registers, the partition latency read    routed pairs +22.2 and +13.0 ps     +78.0
       at each clock pin's transition; the trim swaps the pairs' own          from those registers' mean, +1.1
       buffers among drives and can take a pad out                           and +0.6 after the trim, 0 DRC
T14    pairs aimed 9.5 ps after the top's port registers' mean                +10.8 and +10.2 ps after the mean   +78.0
                                                                              after the trim, 0 DRC
=====  =====================================================================  ==================================  ============

At T9 the 17,928 core registers are clocked 714.0 to 735.7 ps after the clock pin at SS, the
routed clock pin slew is at most 45.3 ps at SS, and the lower and upper taps are matched to
within 9 ps. The north band is placed at a density of 0.35 instead of 0.55, which took the
worst placement congestion from 122% to 118% and the placed slack from +34.4 to +94.8 ps.

Hold repair added 12,297 buffers after the tree and 6,861 after global routing at T9, and
slew and capacitance repair 8,889 more.

T10: a probe of the routed T9 and T10 databases (arrivals of every register clock pin and of
the partition clock pins, from the final parasitics) showed the cause of the port-register
finding in flat timing. The lower tap hung 10 delay buffers off the trunk at the row channel,
and placement estimates misjudged the band's tree by up to 130 ps and the pairs against it by
20 to 65 ps. The trunk now branches at the point midway between the row channel and the foot of
the band into two branches of equal length and repeaters; the taps are matched to the band on
a global route of the whole design at the tree step, and a trim in the detailed-route step
extracts the routed top, measures each pair against the band and pads the early side (one
buffer each at T10 and T11). Measured on T10's final parasitics, the partition clock pins plus
the partition's 241 ps mean latency lie within -5.0 to +0.2 ps of the band registers' mean at
SS and +0.9 to +6.8 ps at FF.

T11: a census of the hold buffers of T10 by the cells that start and end each chain found
8,213 chains from a crossbar register into the next register's scan input, 300 more into other
units' scan inputs, and about 100 from the response input ports. Scan chains were stitched by
location only, so a shift step often crossed from one clock gate's tree into another's, and
the 5% derate on both gated trees fell on the step. Within each chain's slice the flops of one
clock gate now follow one another (the partition, with no clock gate, keeps its order and its
layout). Hold buffers fell from 18,990 to 6,667 (4,950 after the tree, 1,717 after global
routing).

The flow's own drop analysis with the bump plan gives 2.04% on VDD and 1.96% on VSS at T9,
without activity. VDD is over the top's share of 2.0%.

T12: the drop estimate above counted the partitions as drawing nothing, since their timing views
carry no power, while the sign-off's drop analysis gives each hardened block the power of its
own run. The layout's estimate now gives each partition the power of its recorded sign-off run
(41.5 mW) and each memory its Liberty power plus the specification's figure, 199 mW in all
beside the top's own cells. On T11 that read 2.92% on VDD and 2.72% on VSS at the slow corner.
A map of the instance pin voltages put the worst drop on the partitions' and memories' pins,
fed from 1.6 um M9 and M8 straps every 21.6 um (about 0.4 ohm a square) and M7 every 21.6 um.
Trial grids on the T11 database, each rebuilt by the grid generator and solved with the same
sources and currents in a scratch session (its script, a copy of the bump step with the grid
torn up and rebuilt, is not kept in the repository, so these rows cannot be rebuilt by make),
gave (VDD, slow corner):

===================================================================  =========
M7 pitch, M8 and M9 straps                                           drop
===================================================================  =========
21.6 um; 1.6 um every 21.6 um (T11)                                  2.82%
10.8 um; 1.8 um every 10.8 um                                        1.56%
10.8 um; 1.8 um every 7.2 um, at most 5 x 5 cuts a crossing          1.38%
10.8 um; 1.8 um every 5.6 um, at most 5 x 5 cuts a crossing          1.30%
10.8 um; 1.8 um every 5.6 um, full cut arrays                        1.21%
===================================================================  =========

The deck allows M8 and M9 straps under 2 um. T12 takes the 5.6 um mesh with at most 5 x 5 cuts
(about 280,000 V8 cuts against 2.5 million for full arrays). Routed, it reads 1.60% on VDD and
1.55% on VSS at the slow corner with the top's own cells at the flow's default activity; the
hazard ways' supply pins are the worst points. Hold repair inserted 5,196 buffers after the tree
and 4,334 after global routing (T11: 4,950 and 1,717); the cause of the rise after global routing
was not traced.


T13: on T12 the port-register check across the hierarchy failed by 1.2 ps on the lower
partitions' registers. The taps had been matched to the mean of all the top's core registers,
while the check groups the top's registers on its ports and on the partition pins (3,269 of
them) with the partitions' port registers, and the partition latency had been taken from its
view at no transition at the clock pin, where the routed pins see 43 to 53 ps at SS; the view
adds 13 to 15 ps there. The tree step and the routed trim now find the top's port registers as
the flat check does and read the view's latency at each pin's transition. The trim, which could
only add whole pads of about 23.5 ps, now also swaps the pairs' own tap and pad buffers among
LVT and RVT buffers of other drives (a pad's stage ranged from 25.2 ps as BUFx12f to 43.0 ps as
an RVT BUFx12, against 33.2 ps as the LVT BUFx12), and takes a pad out where a pair stays late.
Tree and routing up to the trim are those of T12. The first attempt at T13 read the pins'
early arrival in the flow's session, which holds the fast corner too, so the early arrival was
the fast one: the tree step then delayed the band's root by two pads and left the upper pair
44.5 ps late; it was rebuilt with late arrivals only.

In flat timing (func, SS) T13's partitions came 3.7 to 5.6 ps before the top's port registers,
while the views had judged them 0.6 and 1.1 ps after: the views lump the partition's clock wire
at its pin. The group then reached +30.0 ps from its mean (limit 30) on the top's own crossbar
registers: the top's port registers alone spread from 615.8 to 667.4 ps (mean 639.4). Flat
timing was stopped after its func sessions, and only these figures were read from it.

T14: the group stays furthest inside the limit when the partitions' port registers lie about
5 ps after the top's, which puts the group's mean in the middle of the top's own spread. With
the views' offset from flat timing, the pairs are aimed 9.5 ps after the top's port registers'
mean in the views' terms. Both figures come from T13; another layout needs its own (the
port-register check shows it).

Hold repair on T12 to T14 inserted 5,196 buffers after the tree and 4,334 after global routing.
Of the 4,334, following each buffer to the pin that its chain ends on: 2,921 end on data pins of
crossbar registers, 285 on crossbar scan inputs, 295 on data pins of ingress registers, 160 on
the expansion unit's scan inputs, and the rest on other units' pins and on logic between
chains. Where the chains start, and why global routing added more of them than on T11 (1,717),
was not traced.
