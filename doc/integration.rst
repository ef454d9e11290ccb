Opotiki-AMU integration notes
=============================

The switch carries eight Opotiki-AMU blocks, one for each group of nine ports. Each block
sits between the ingress crossbar on its west edge and the member crossbar on its east
edge, with the register ring entering and leaving at its north edge. These notes give what
the chip around the block must provide and what it receives. The ports, flits and
protocols are specified in Opotiki-AMU interface, and the floorplan and clocking in
Opotiki-AMU plan.

The figures below are of layouts P4 and T21, which pass their whole sign-off runs S19 and
S20. ``make handoff`` writes their hand-off. Release 1.1 (commit db24394, layouts P4 and T20)
is the last declared release; its top has the earlier expander and completion arbiter, whose
member request and completion credit loops take n+4 edges, and times ``scan_en`` and
``test_mode`` in no mode.

Clocks and resets
-----------------

- ``clk_core`` runs at 850 MHz and ``clk_ring`` at 50 MHz, asynchronous to each other.
  Both clocks must run while either reset is low.
- ``rst_core_n`` and ``rst_ring_n`` are asynchronous, active low, and each stays low for at
  least the minimum length given in Opotiki-AMU interface, Resets.
- The far end of every link of the block is reset together with ``rst_core_n``. That is
  the ingress crossbar's sender on ``req_``, the completion receiver on ``cpl_``, and the
  member crossbar's receiver on ``mreq_`` and its senders on ``rsp0_`` to ``rsp3_``. The members
  themselves are not reset.
- Both ends of each link leave reset within ``RELEASE_SKEW`` (8) cycles of each other,
  counted between the first active edges of the two ends. The block's first active edge
  comes six or seven ``clk_core`` edges after ``rst_core_n`` rises.
- The ring controller and every unit on the ring share ``rst_ring_n``.

The clocks enter at the top's north edge, ``clk_core`` at its centre. Their insertion in
the routed layout (T21 with P4, flat timing on sign-off run S20's extraction, the mean
arrival at the functional port registers) is:

=========  ==========================  ==========  ==========
clock      registers                   SS          FF
=========  ==========================  ==========  ==========
clk_core   top's port registers        444.0 ps    264.6 ps
clk_core   partitions' port registers  445.3 to    275.9 to
                                       447.7 ps    282.7 ps
clk_ring   ring registers              108.2 ps    58.4 ps
=========  ==========================  ==========  ==========

The port budgets below count from these means, so a neighbor does not add the block's
insertion to its own budget.

Links
-----

- Every link is credit based, and a sender's credit count is zero after reset. The block
  returns its initial credits ``LINK_START`` cycles after its release on the response links
  and ``QUIET_CYCLES`` cycles after a core reset's release on the ingress link.
- The member crossbar and the completion receiver return credits to the block on
  ``mreq_`` and ``cpl_``. The block holds at most 31 credits on each. For one flit per
  cycle a neighbor must offer at least n + 3 credits, where n is the number of edges that
  its receiver takes from capturing a flit to registering the credit for it. A receiver
  built like the block's own (n = 2) needs 5, and 8 is recommended.
- A response link delivers responses in any order. The block drops a response of an old
  generation, or one for a tag that is not open, and counts it as stale.

Members
-------

- A member answers each member request with exactly one response on one of the four
  response links. Its response time, from the edge that launches the request on
  ``mreq_flit`` to the edge that captures the response on ``rspK_flit``, is at least 2
  cycles and at most ``MEMBER_TIMEOUT`` (1000) cycles.
- A request sent before a core reset is answered within ``MEMBER_TIMEOUT`` cycles after
  that reset's release, or not at all. A crossbar that holds responses through a long reset
  must drop them.
- Every member holds the same lane format table as the block, loaded with the same eight
  formats, and applies each request with the format index of its header.
- The response returns the request's tag and generation bit unchanged.

Register ring
-------------

- The units form one daisy chain on ``clk_ring``. A request's hop count is the number of
  units that it passes before the one that it is for, so the ring holds at most eight units.
- The controller keeps at most one command outstanding for each unit, and leaves empty
  slots for the responses, which come back in the first empty slot after the command has
  run.
- A command answered with status 1 (core in reset) or 2 (busy) is repeated later. Every
  command can be repeated without harm, including a write answered with status 1 that may
  already have taken effect.
- After a ring reset the controller forgets its outstanding commands. A command whose
  answer was lost in the reset may have run, and is repeated.
- After a core reset the block answers with status 1 until its ingress credits start,
  ``QUIET_CYCLES`` cycles after the release. The group table and the lane formats keep what
  was loaded, and are undefined after power-up until loaded.

Power and supply
----------------

The block has one supply, VDD at 0.7 V, with VSS. Power at the typical corner with the
testbench's workload activity is 41.4 mW for each partition (sign-off run S19) and 223.8 mW
for the whole block, of which 199.4 mW lies in the four partitions and eight memories
(sign-off run S20). The specification gives the drop 3% of the supply in all, of which
1.0% is the partition's and 2.0% the top's.

============================================  ========  ========
drop                                          VDD       VSS
============================================  ========  ========
partition, sign-off run S19                   0.21%     0.21%
top, sign-off run S20 (T21)                   1.47%     1.40%
levels added                                  1.68%     1.60%
top, the layout's own solution at the slow    1.32%     1.33%
corner (T21)
============================================  ========  ========

The sign-off figures are of the typical corner's supply with the bumps as ideal sources; the
top's worst points are the partitions' supply straps at their midpoint, where the sign-off
solver draws each partition's current and where three M6 pairs cross each row of partitions.

The chip feeds the block from bumps on M9. One VDD and one VSS bump stand in every 40 um by
40 um tile, VDD at the tile's centre and VSS at its corner, each on the nearest M9 strap of
its net (126 of each on the 332.8 um by 530.0 um die). The list of bump positions is part
of the top's sign-off configuration.

Known limits
------------

- The response links' credits are shared by the four partitions (design review R17). In
  the spread traffic, where each link returns the four partitions' responses in turn, the
  block absorbs 3200 responses per 1000 cycles against 4000 in a burst, counted at the
  senders, from the first response sent to the last.
- Every macro timing figure rests on the memories' typical view with a 10% derate, and is an
  estimate.

Outline
-------

The block's die is 332.8 um wide and 530.0 um tall, and each partition's die is 143.7 um
by 143.9 um (runs P05 and P06, unchanged through routing in runs P4 and T21). The outline
was fixed at the RTL freeze (commit ``f0822f5``) and has not changed since; the hand-off
netlists carry the RTL of commit ``ec47fd6``.

Ports and timing
----------------

============  =================================================  ===========  ==========
edge          ports                                              budget       neighbor
============  =================================================  ===========  ==========
west          ``req_valid``, ``req_flit``, ``req_credit``          530 ps       ingress crossbar
west          ``cpl_valid``, ``cpl_flit``, ``cpl_credit``          590 ps       completion receiver (far)
east          ``mreq_valid``, ``mreq_flit``, ``mreq_credit``       530 ps       member crossbar
east          ``rspK_valid``, ``rspK_flit``, ``rspK_credit``       470 ps       member crossbar
north         ``clk_core`` at the centre                         clock        chip
north         ``ring_in_*``, ``ring_out_*``, ``clk_ring``,       40% of       ring
              ``rst_ring_n``                                     20 ns
south         ``rst_core_n``, ``scan_en``,                       40% of       chip
              ``test_mode``, ``scan_in``, ``scan_out``           10 ns,
                                                                 shift only
============  =================================================  ===========  ==========

A budget is the time that the neighbor may use outside the block, counted from the mean
clock arrival at the block's port registers. It applies to every port of the link in both
directions, credits included. In functional use ``scan_en`` and ``test_mode`` are low. In
the shift mode both clocks run at 100 MHz, and the 17 scan chains run from ``scan_in`` to
``scan_out``, chain 16 on ``clk_ring``. That mode also times ``scan_en`` and ``test_mode``
as inputs with the budget of the south edge, ``scan_en`` against both clocks, so the scan
enable tree to every scan flip-flop and the test enables of the clock gates are bounded at
both levels.

Pin order
---------

``make handoff`` writes the pin order of each level from its routed DEF
(``scripts/pin_order.py``), so that it always matches the layout, as
``build/handoff/LEVEL/LEVEL_pin_order.txt``. The file is plain text. A few comment lines
(``#``) give the die corners and the number of pins on each edge, and every other line holds
one pin, with whitespace between the columns:

======  ===========================================================
column  content
======  ===========================================================
pin     port name with its bit, as in the netlist (``req_flit[117]``)
edge    ``west``, ``east``, ``north`` or ``south``
layer   metal layer of the pin shape
x_um    x of the pin shape's centre, in um from the die origin
y_um    y of the pin shape's centre, in um from the die origin
======  ===========================================================

The edges follow in the order west, east, north, south. West and east pins are listed from
north to south, north and south pins from west to east. The placer orders the pins along an
edge by the logic behind them, so the buses of one edge are interleaved and a bus is not in
bit order. A neighbor must take the order from the file, not from the port list.

=====  ============================================  =====  ======
edge   ports of ``amu``                              pins   layers
=====  ============================================  =====  ======
west   ``req_*``, ``cpl_*``                          548    M4, M6
east   ``mreq_*``, ``rsp0_*`` to ``rsp3_*``          1482   M4, M6
north  ``clk_core``, ``clk_ring``, ``rst_ring_n``,   165    M5, M7
       ``ring_in_*``, ``ring_out_*``
south  ``rst_core_n``, ``scan_en``, ``test_mode``,   37     M5, M7
       ``scan_in``, ``scan_out``
=====  ============================================  =====  ======

The west and east pins stand within the north band, the part of each edge above the
partitions, about 216 um long. ``clk_core`` enters at the north edge centre, with the ring
ports on either side of it. The neighbors should face the block as follows, so that every
link crosses the channel straight and the routes of one link do not cross each other:

- The ingress crossbar and the completion receiver sit on the west edge. They place their
  ``req_`` and ``cpl_`` pins on their own east edge at the heights of the block's west pins,
  in the same north-to-south order and on the layers that the file gives.
- The member crossbar sits on the east edge and places its ``mreq_`` and ``rspK_`` pins on
  its own west edge in the same way, facing the block's east pins.
- The ring enters and leaves at the north edge. The unit before the block on the ring drives
  ``ring_in_*`` and the unit after it takes ``ring_out_*``, both from the north, in the
  west-to-east order of the file.

Every pin of the partition ``amu_collect`` stands on its north edge, facing the top's
crossbar and completion arbiter. Its file serves the top's floorplan, and chip integration
does not need it.

Hand-off views
--------------

``make handoff`` builds both levels to GDS and writes their views into
``build/handoff/LEVEL/``. Each timing view is written in a session of its own corner, from
the routed database with its extracted parasitics and from the functional constraints
without the port drivers, so that no arc carries a driver's delay. The top's views hold the
partitions as their own views of the same corner.

=========================  ================================================================
file                       content
=========================  ================================================================
``LEVEL.gds``              merged layout of the routed level
``LEVEL.lef``              abstract with pins, obstructions and supply
``LEVEL_CORNER.lib``       timing model at each corner that sign-off times (``slow``,
                           ``typical``, ``fast``)
``LEVEL.v``                final netlist with scan stitched, without supply pins or physical
                           cells
``LEVEL_pg.v``             final netlist with supply pins on every instance, taps, fillers and
                           decaps included
``LEVEL_CORNER.spef``      parasitics at each extraction corner (``slow``, ``typical``,
                           ``fast``)
``LEVEL_MODE.sdc``         stand-alone constraints of each mode (``func``, ``shift``)
``LEVEL_pin_order.txt``    pin order, as above
``MANIFEST.txt``           every file with its size in bytes and its source, and each level's
                           sign-off verdict
=========================  ================================================================

The levels differ as follows:

- The top's GDS holds the partitions' GDS, and its netlists hold the partitions as cells. The
  partition's GDS holds no memory layout, since the memories have no GDS.
- The top's abstract has its pins on M4 to M7 and its supply on M8 and M9. The partition's has
  pins and supply on M5.

The netlist without supply pins is the router's final netlist. The one with supply pins is
written from the routed database with OpenROAD's ``write_verilog -include_pwr_gnd``, and is
the one to use for layout-versus-schematic.

The parasitics come from the sign-off run's own extraction of the routed layout
(``build/signoff/LEVEL/parasitics/``, files ``SS.spef``, ``TT.spef`` and ``FF.spef``), one
file for each of the slow, typical and fast corners. ASAP7 has one set of extraction rules,
so the three files carry the same parasitics. A level that has no sign-off run of its current layout gets the layout's own extraction at every
corner instead, and the manifest names that source.

The committed constraints count each port budget from the mean clock arrival at the port
registers through a procedure of the sign-off command, which an integrator does not have.
The hand-off constraints are therefore resolved on the routed level. Each mode's files are
read in the order that sign-off reads them, on the routed database with the slow corner's
libraries and parasitics and the clock tree propagated, and written back with OpenROAD's
``write_sdc`` without a date. The written file holds plain clocks, uncertainty, derates,
drivers and loads, case analysis, port delays and exceptions, and sources no other file. Each
port delay names the clock pin of the register nearest the mean arrival at the slow corner as
its reference pin, and that register serves every corner.

- ``LEVEL_func.sdc`` holds the functional constraints together with the mission setting
  (``scan_en`` and ``test_mode`` low), which sign-off reads as one mode.
- ``LEVEL_shift.sdc`` holds the shift mode, with both timed as inputs at 40% of the shift
  period.

``write_sdc`` keeps no comments, so the written reasons for the exceptions stand only in the
committed constraints. Each written file was read in a fresh session on layouts P3 and T15g
(the partition with its sign-off extraction, the top with the layout's own), and it gave the
same count of unconstrained endpoints and the same worst setup and hold slack at the slow
corner as the committed files, at both levels and in both modes (for example +99.174 ps setup
and +31.524 ps hold on the partition's functional mode, +123.476 ps and +27.568 ps on the
top's). On P4 and T19 (the hand-off after sign-off runs S11 and S12, read with each run's own
extraction) the functional files gave the same worst setup and hold slack at the slow corner as
the committed ones (+134.258 and +40.648 ps on the partition, +170.008 and +27.427 ps on the
top); there the unconstrained endpoints and the shift mode were not compared.

The timing model writer leaves out exceptions given with ``-through`` or ``-to``, which in
the top's constraints are the bounded delays between ``clk_core`` and ``clk_ring``. The model
is then tighter than the block, not looser. The macros have a typical timing view only.
Figures that rest on them carry a 10% derate and are estimates. Which level is signed off,
and on which run, stands in the README's status and in the manifest.
