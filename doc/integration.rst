Opotiki-AMU integration notes
=============================

The switch carries eight Opotiki-AMU blocks, one for each group of nine ports. Each block
sits between the ingress crossbar on its west edge and the member crossbar on its east
edge, with the register ring entering and leaving at its north edge. These notes give what
the chip around the block must provide and what it receives. The ports, flits and
protocols are specified in Opotiki-AMU interface, and the floorplan and clocking in
Opotiki-AMU plan.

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

Links
-----

- Every link is credit based, and a sender's credit count is zero after reset. The block
  returns its initial credits ``LINK_START`` cycles after its release on the response links
  and ``QUIET_CYCLES`` cycles after a core reset's release on the ingress link.
- The member crossbar and the completion receiver return credits to the block on
  ``mreq_`` and ``cpl_``. The block holds at most 31 credits on each. For one flit per
  cycle a neighbor must offer at least n + 3 credits, where n is the number of edges that
  its receiver takes from capturing a flit to registering the credit for it. A receiver
  built like the block's own (n = 2) needs 5, and we recommend 8.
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

Outline
-------

The block's die is 332.8 um wide and 530.0 um tall, and each partition's die is 143.7 um
by 143.9 um (runs P05 and P06, unchanged through routing in runs P3 and T11). The RTL is
frozen at commit ``f0822f5``, and the outline with it.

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
south         ``rst_core_n``, ``scan_en``,                       in shift     chip
              ``test_mode``, ``scan_in``, ``scan_out``           only
============  =================================================  ===========  ==========

A budget is the time that the neighbor may use outside the block, counted from the mean
clock arrival at the block's port registers. It applies to every port of the link in both
directions, credits included. In functional use ``scan_en`` and ``test_mode`` are low. In
the shift mode both clocks run at 100 MHz, and the 17 scan chains run from ``scan_in`` to
``scan_out``, chain 16 on ``clk_ring``.

Pin order
---------

``make handoff`` writes the pin order from the final routed top (``scripts/pin_order.py``
reading its DEF), so that it always matches the layout: every pin of the west and east
edges in order from north to south, with its bit, layer and position, in
``build/handoff/amu/amu_pin_order.txt``. The west and east pins stand within the north
band, the part of each edge above the partitions, about 216 um long.

Hand-off views
--------------

``make handoff`` builds both levels to GDS and copies their views into
``build/handoff/LEVEL/``. Each timing view is written in a session of its own corner, from
the routed database with its extracted parasitics and from the functional constraints
without the port drivers, so that no arc carries a driver's delay. The top's views hold the
partitions as their own views of the same corner.

=========  ====================================================  ==========================================
view       ``amu``                                               ``amu_collect``
=========  ====================================================  ==========================================
GDS        merged layout with the partitions' GDS                merged layout (the memories have no GDS)
LEF        abstract with pins on M4 to M7 and supply on M8, M9   abstract with pins and supply on M5
Liberty    timing model at the slow, typical and fast corners    the same, as the top's flow reads it
netlist    final Verilog with scan stitched, partitions as       final Verilog with scan stitched
           cells
SPEF       extracted parasitics of the final layout              extracted parasitics of the final layout
SDC        constraints for ``func`` and ``shift``                constraints for ``func`` and ``shift``
pin order  west and east edges, as above                         all edges
=========  ====================================================  ==========================================

The timing model writer leaves out exceptions given with ``-through`` or ``-to``, which in the top's constraints
are the bounded delays between ``clk_core`` and ``clk_ring``; the model is then tighter
than the block, not looser. The macros have a typical timing view only. Figures that rest
on them carry a 10% derate and are estimates. Which level is signed off, and on which run,
stands in the README's status.
