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
