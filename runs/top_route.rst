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

