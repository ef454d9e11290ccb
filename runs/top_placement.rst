Top placement
=============

First placement (P03)
---------------------

The first placement of ``amu`` (commit c481fc6) missed by 122 ps at the slow corner. Every
failing path ended in ``u_xbar`` at the partition output registers (``part_data``):

* the rotating priority register of the response matching, about 28 levels of matching logic,
  the link buffer's read multiplexer, and the output register;
* a long wire from the link buffers at the east edge to the output registers, which the placer
  had pulled south towards the partition pins.

Two causes were separated. The matching logic sat in the same cycle as the buffer read, and
the placer was free to move the top's registers out of the north band into the channels
between the partitions.

Crossbar restructure (P04)
--------------------------

The matching is now decided one cycle ahead, in the cycle in which a response is written into
its link buffer, and held in registers. The last cycle is a registered one-hot read of the
buffer entry and a registered four-way link select (commit 9ae3348). Latency stays at exactly
3 edges and the credits and buffers are unchanged.

=============================  ========  ========
crossbar alone, synthesis      before    after
=============================  ========  ========
``part_data`` worst (ps)       +0.9      +416
register to register (ps)      -14       +138
cells                          22,724    21,478
=============================  ========  ========

The ready of a partition then reached the credit counter through an adder (-136 ps at
synthesis). The credit return now forms every count ahead and lets the late frees select one
(commit f0822f5).

Keep-out over the south half (P05)
----------------------------------

A soft placement blockage over the partitions and the channels holds the top's own logic in
the north band. With it and the restructured crossbar the top placed at +34.4 ps (commit
86e36e8), worst paths in ``u_expand.mreq_flit`` and ``u_hazard.compare_busy``.

================  ========  ========
placement         P03       P05
================  ========  ========
WNS (ps)          -122      +34.4
TNS (ps)          --        0
hold, ideal (ps)  --        +21.0
================  ========  ========

Open: the north band is about 15% full, because the top's outline follows from the partitions
and the 1.6 aspect ratio, and the logic crowds along its lower edge. The congestion estimate
after placement is routable, with the tightest spot at 122% of easy capacity and 43 tracks
over 115%. Hold is with ideal clocks.
