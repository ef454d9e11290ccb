Partition placement
===================

``amu_collect`` is sized from its synthesized cells at 56% utilization, counted as cells and
macros over the core. At commit 86e36e8 (P06) the core is 142.7 um by 142.8 um and the die
143.7 um by 143.9 um. The four data macros stand in pairs on the west and east edges with
their pins facing the logic, and the check macro sits at the south edge centre. Ports are on
the north edge.

=========================  ==========
figure                     P06
=========================  ==========
cells after synthesis      48,638
cells after placement      52,887
flip-flops                 13,208
utilization, counted       56%
worst setup slack (ps)     +61.1
hold, ideal clocks (ps)    +9.7
shift mode (ps)            +5,500
SLVT share                 2.6%
worst congestion           96%
scan chains                4
=========================  ==========

The worst paths end at the write buffer's valid bits (``u_write_buffer.valid``). An earlier
placement on an older partition RTL, not committed at the time, read +101 ps. The difference
was not traced.

Not yet done: clock tree, routing, hold at the fast corner.
