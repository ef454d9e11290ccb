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
=====  =====================================================================  ==================================  ============

At T9 the 17,928 core registers are clocked 714.0 to 735.7 ps after the clock pin at SS, the
routed clock pin slew is at most 45.3 ps at SS, and the lower and upper taps are matched to
within 9 ps. The north band is placed at a density of 0.35 instead of 0.55, which took the
worst placement congestion from 122% to 118% and the placed slack from +34.4 to +94.8 ps.

Hold repair added 12,297 buffers after the tree and 6,861 after global routing, and slew and
capacitance repair 8,889 more. The input ports have a minimum delay of zero against the mean
clock arrival, so every input path must cover the 5% derate on about 700 ps of latency. This
is the largest cost left in the top and is open: a shorter tree would cut it.

The flow's own drop analysis with the bump plan gives 2.04% on VDD and 1.96% on VSS at T9,
without activity. VDD is over the top's share of 2.0%.
