# Opotiki-AMU

Opotiki-AMU is the atomic multicast unit of a GPU scale-up switch. It takes a multicast
atomic (min, max or first arrival, each with fetch) from the ingress crossbar, serializes it
against atomics in flight to the same 64-byte line, sends one unicast request to each member
of its group, combines the values that the members return, and answers with one 256-bit
completion. It is built in ASAP7 for 850 MHz as a top level (`amu`) and four copies of one
hardened collection partition (`amu_collect`), with 28 SRAM macros.

<img src="runs/amu_route.png" alt="Routed top level (layout T14): the north band with the hazard and group table macros, the four partitions below" width="260">

The partition `amu_collect` is **signed off**: its whole sign-off runs S3 and S5 on layout P3
ended in SIGNOFF PASS (S5 on the GDS that the top holds). The top `amu` is **not signed off**:
its whole run S6 on layout T14 ended in SIGNOFF OPEN with 27 groups passed and power and IR
drop open, since the sign-off command stops on an error there (pending `tool:` rows, with the
project's own drop check standing in; see Status). Both levels are routed with no router
violation and have GDS.

## Targets

Figures come from the runs in [runs/runs.rst](runs/runs.rst) and the testbench runs at the
commit named. S3 and S5 are the partition's third and fourth whole sign-off runs (SIGNOFF
PASS, the same figures), T14 the top's routed layout and S6 the top's whole sign-off run on it
(SIGNOFF OPEN: power and ir stop on the command's error; S4 on T12 gave the same slack).
"Not yet" marks a target that no run has measured.

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with OCV | 850 MHz (1176 ps), slack >= 0 | +99.8 ps partition, +88.5 ps top (sign-off, slack 42 of 42 items) | S5 at 0fdcff8; S6 at f3b3d6c |
| hold at SS and FF | slack >= 0 | partition +31.4 ps SS, +12.4 ps FF; top +31.2 ps SS, +7.4 ps FF (sign-off); flat +31.4 ps SS, +9.7 ps FF | S5, S6 |
| flat across the hierarchy | slack >= 0, port registers within 30 ps | setup +76.1 ps SS, hold +9.7 ps FF; port registers within -25.7 / +25.9 ps of their mean at SS, -18.5 / +23.6 ps at FF | `make flat-timing`, `make port-skew`, P3 (S5) and T14 |
| scan shift 100 MHz | slack >= 0 | partition +5,532 ps, top +481.1 ps setup at SS (sign-off); chains flushed at both levels (`make scan-shift`, 17 of 17 top chains on T14) | S5, S6 |
| ring 50 MHz | slack >= 0 | passes in the top's sign-off slack items | S6 |
| uncertainty | 35 ps setup, 8 ps hold | in the SDC of both levels and modes | `constraints/` |
| I/O budgets | 530 / 530 / 470 / 590 ps, ring 40% | in the SDC, from the mean clock arrival; held by the sign-off sdc check | S2 |
| outline, top | taller than wide, about 1.6:1, 56% | 332.8 x 530.0 um die, 1.60, 56.6% placed | P05 |
| outline, partition | near square, 56% | 143.7 x 143.9 um die, 1.00, 57.7% placed | P06 |
| channels between partitions | 10 um or less | 8.6 to 8.7 um | P05 |
| pin edges | west, east, north as specified | 0 pins off their edge at either level | P05, P06 |
| routing layers | partition M1-M5, top to M7, M8-M9 power | partition: 0 nets above M5 (sign-off) | S2 |
| SLVT share | at most 35% per level | 0.1% partition, 3.5% top (`make check-vt`) | P3, T14 |
| clock pin slew | 60 ps at TT (sign-off's ASAP7 bar) | 58.0 ps partition, 32.6 ps top (sign-off) | S5, S6 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.18% (sign-off, with bench activity); top 1.60% VDD, 1.55% VSS at SS from the layout's bump-fed solution with the partitions at their recorded power (`make check-ir`, standing in: the sign-off's ir check stops on a tool error) | S5, T14 |
| hazard latency | at most 4 cycles | 4 | bench `latency` at fc89ca9 |
| write-back latency | at most 7 cycles | 6 | bench `latency` at fc89ca9 |
| member requests | at least 950 per 1000 cycles | 1000 | bench `workload` at fc89ca9 |
| responses, burst | at least 3800 per 1000 cycles | 4000 | bench `burst` at fc89ca9 |
| responses, spread traffic | reported (second review, case 6) | 3200 | bench `burst` at fc89ca9 |
| responses, interleaved tags | one per two cycles per partition | 506 per 1000 cycles | bench at fc89ca9 |
| macro orientation | pins face the logic they serve | both levels pass (own check) | `make check-floorplan`, P3 and T12 |
| withdrawn macro shape | referenced nowhere | no netlist instances it (`make check-withdrawn`) | 213ba22 |
| cells | about 24,000 a partition, 18,000 top | 48,638 partition, 47,667 top (synthesis) | P02, P05 |

Macro timing rests on the kit's single typical view of each SRAM, so every figure that
involves a macro path is an estimate.

## Status

RTL frozen at commit `f0822f5`; the outline is fixed with it (partition die 143.7 x 143.9 um,
top die 332.8 x 530.0 um).

Closed: the specification and its review table, three protocol models, the RTL of every
unit, the self-checking testbench (12 runs, all passing; line and branch coverage pass the
sign-off bar at both levels and are held in CI), constraints for both modes at both levels,
synthesis, scan, clock trees, routing and GDS at both levels (GDS streamed without dates, so a
rebuild gives the same bytes), the partition's whole sign-off (S3 and S5, SIGNOFF PASS,
[runs/partition_route.rst](runs/partition_route.rst)), flat timing and the port-register
check across the hierarchy ([runs/flat_timing.rst](runs/flat_timing.rst)),
the scan shift simulation through all 4 partition chains and all 17 top chains, and the
hand-off views of both levels (`make handoff`).

Open:

- The top's whole sign-off run S6 on T14 passed lock, size, structure, placement, design,
  equiv, crossings, grid, parasitics, electrical, slack (42 of 42), corners, lvs, coverage,
  rtl, macros, bench, routing, gatesim, exceptions, constrained, clocks, sdc, mutants, drc,
  levels and goals, and ended in SIGNOFF OPEN ([runs/top_signoff.rst](runs/top_signoff.rst)):
  power and ir (pending, `tool:`) stop with "power.macro_mw: fakeram7_256x32 must be a macro
  of the layout", since the top's locked limits name that memory, which stands only inside
  the partitions. The project's own check `make check-ir` stands in: the layout's bump-fed
  drop is 1.60% on VDD and 1.55% on VSS at the slow corner, with each partition at its
  recorded 41.5 mW, against the top's 2.0% share. No power figure exists for the top.
- The port registers across the hierarchy pass on T14 with 4.1 ps to spare at SS: the top's
  own port registers spread over 51.6 ps of the 60 ps window, and the taps are aimed by a
  figure measured on T13 ([runs/top_route.rst](runs/top_route.rst)); a layout whose tree
  changes needs that figure measured again.
- The top takes 9,530 hold buffers on T12 to T14 (6,667 on T11, about 19,000 before scan chains
  followed their clock gates); of the 4,334 that global routing adds, 2,921 end on crossbar data
  pins, and where their chains start is not traced ([runs/top_route.rst](runs/top_route.rst)).
- Cell counts are 2.0 times (partition) and 2.6 times (top) the plan's estimate ([runs/sizing.rst](runs/sizing.rst)).
- The spread-traffic case of the second review stays open with the figure above
  ([doc/design_review.rst](doc/design_review.rst)).

## Use

`make test` is the test command. It runs what CI runs: the sign-off command's lock, design,
bench, mutant and coverage checks on both levels, synthesis and placement of the partition, equivalence
of its placed netlist with the RTL, the early sign-off check on both levels, and the project's
floorplan and macro checks, each seen to fail once on a planted fault.

| command | what it does |
| --- | --- |
| `make bench` | every testbench run under Verilator, with the figures |
| `make bench-4state` | a short four-state simulation; no control output unknown after reset |
| `make model` | the protocol models (rumur; outside CI) |
| `make synth LEVEL=amu_collect` | synthesis of one level into `build/LEVEL/synth/` |
| `make place LEVEL=amu` | floorplan, power grid, scan and placement; the top builds the partition first |
| `make equivalence LEVEL=amu_collect` | equivalence of the placed netlist with the RTL |
| `make gds LEVEL=amu` | clock tree, routing and GDS; the top builds the routed partition and its views first |
| `make early LEVEL=amu` | the sign-off command's early check on that level |
| `make scan-shift LEVEL=amu` | shifts a pattern through every scan chain of the routed netlist |
| `make check-vt LEVEL=amu` | SLVT share of the level's cells |
| `make check-ir`, `make check-bumps` | the top's bump-fed drop against its share; the sign-off's bump list against the layout's |
| `make flat-timing`, `make port-skew` | timing and port-register clock arrival across the hierarchy |
| `make signoff` | both levels to GDS, the sign-off command on each, then the project's own checks |
| `make handoff` | GDS, netlist, parasitics, constraints, partition views and pin order in `build/handoff/` |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Tools

- `signoff`, the sign-off command installed on the build machine, is required. Its
  configurations are `signoff/amu.toml` and `signoff/amu_collect.toml`, which include the
  specification's limits. Only its SIGNOFF PASS counts as signed off.
- Synthesis, placement and routing, simulation and equivalence checking use the tools named in
  [tools/README.rst](tools/README.rst), which also gives their versions and the step each runs.
  Every command line of theirs is in `tools/`.
- OpenROAD-flow-scripts and its ASAP7 platform, OpenROAD, Verilator and Yosys (used by the
  sign-off command), rumur for `make model`, Python 3 with Pillow for the small pictures.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, flits, registers, resets and the outcome
  wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and what they found.
- [doc/rebank.rst](doc/rebank.rst): the rebank of both tables on 256x64 macros.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/runs.rst](runs/runs.rst): the table of runs and their records.
