# Opotiki-AMU

Opotiki-AMU is the atomic multicast unit of a GPU scale-up switch. It takes a multicast
atomic (min, max or first arrival, each with fetch) from the ingress crossbar, serializes it
against atomics in flight to the same 64-byte line, sends one unicast request to each member
of its group, combines the values that the members return, and answers with one 256-bit
completion. It is built in ASAP7 for 850 MHz as a top level (`amu`) and four copies of one
hardened collection partition (`amu_collect`), with 28 SRAM macros.

<img src="runs/amu_route.png" alt="Routed top level: the north band with the hazard and group table macros, the four partitions below" width="260">

The design is **not signed off**. Both levels are routed with no router violation and have
GDS. The partition's whole sign-off run fails only on items mended after it (see Status). No
whole sign-off run of the top has finished: each ran out of memory on the shared machine
([runs/top_signoff.rst](runs/top_signoff.rst)).

## Targets

Figures come from the runs in [runs/runs.rst](runs/runs.rst) and the testbench runs at the
commit named. S2 is the partition's second whole sign-off run, T9 the top's routed layout
with the flow's own timing. "Not yet" marks a target that no run has measured.

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with OCV | 850 MHz (1176 ps), slack >= 0 | +99.8 ps partition, +427.8 ps top on the partition views (sign-off timing checks) | S2; T9 at 10c987f |
| hold at SS and FF | slack >= 0 | partition +31.4 ps SS, +12.4 ps FF; top +33.3 ps SS, +10.7 ps FF (sign-off timing checks) | S2, T9 |
| flat across the hierarchy | slack >= 0, port registers within 30 ps | setup +31.5 ps SS, hold +10.6 ps FF; port registers fail (about 50 ps late in the lower partitions) | `make flat-timing`, S2 and T9 |
| scan shift 100 MHz | slack >= 0 | partition +5,532 ps setup at SS (sign-off) | S2 |
| ring 50 MHz | slack >= 0 | in the top's sign-off run | T9 |
| uncertainty | 35 ps setup, 8 ps hold | in the SDC of both levels and modes | `constraints/` |
| I/O budgets | 530 / 530 / 470 / 590 ps, ring 40% | in the SDC, from the mean clock arrival; held by the sign-off sdc check | S2 |
| outline, top | taller than wide, about 1.6:1, 56% | 332.8 x 530.0 um die, 1.60, 56.6% placed | P05 |
| outline, partition | near square, 56% | 143.7 x 143.9 um die, 1.00, 57.7% placed | P06 |
| channels between partitions | 10 um or less | 8.6 to 8.7 um | P05 |
| pin edges | west, east, north as specified | 0 pins off their edge at either level | P05, P06 |
| routing layers | partition M1-M5, top to M7, M8-M9 power | partition: 0 nets above M5 (sign-off) | S2 |
| SLVT share | at most 35% per level | 0.1% partition, 3.7% top (`make check-vt`) | P3, T9 |
| clock pin slew | 60 ps at TT (sign-off's ASAP7 bar) | 58.0 ps partition; top 45.3 ps at SS (flow) | S2, T9 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | top 2.04% VDD, 1.96% VSS from the flow without activity (estimate, over its share); partition not yet | T9 |
| hazard latency | at most 4 cycles | 4 | bench `latency` at fc89ca9 |
| write-back latency | at most 7 cycles | 6 | bench `latency` at fc89ca9 |
| member requests | at least 950 per 1000 cycles | 1000 | bench `workload` at fc89ca9 |
| responses, burst | at least 3800 per 1000 cycles | 4000 | bench `burst` at fc89ca9 |
| responses, spread traffic | reported (second review, case 6) | 3200 | bench `burst` at fc89ca9 |
| responses, interleaved tags | one per two cycles per partition | 506 per 1000 cycles | bench at fc89ca9 |
| withdrawn macro shape | referenced nowhere | no netlist instances it (`make check-withdrawn`) | 213ba22 |
| cells | about 24,000 a partition, 18,000 top | 48,638 partition, 47,667 top (synthesis) | P02, P05 |

Macro timing rests on the kit's single typical view of each SRAM, so every figure that
involves a macro path is an estimate.

## Status

Closed: the specification and its review table, three protocol models, the RTL of every
unit, the self-checking testbench (11 runs, all passing; mutants 28 of 30 and 18 of 20 in the
partition, 27 of 30 and 17 of 20 at the top; line and branch coverage 100% in the partition),
constraints for both modes at both levels, synthesis, scan, clock trees, routing and GDS at
both levels, equivalence of the placed netlists with the RTL, the scan shift simulation
through all 4 partition chains and all 17 top chains, and the early sign-off check on both
levels.

Open:

- The partition's whole run S2 failed on four items that lay outside the layout: an unread
  `test_mode`, the bench's macro lookup on netlists (which stopped gatesim, power and IR), a
  stale pending row and the missing run record. All four are mended; a third run has not
  been made.
- No whole sign-off run of the top has finished; its timing checks passed in a partial run,
  and its clocks, power, drop, DRC and LVS have not been judged.
- Flat across the hierarchy, the lower partitions' port registers are clocked about 50 ps
  after the top's, beyond the 30 ps rule ([runs/flat_timing.rst](runs/flat_timing.rst)).
- The top needs about 19,000 hold buffers, because its clock latency is about 720 ps and
  every path carries the 5% derate on it. A shallower tree is the next layout step.
- Cell counts are 2.0 times (partition) and 2.6 times (top) the plan's estimate ([runs/sizing.rst](runs/sizing.rst)).
- The spread-traffic case of the second review stays open with the figure above
  ([doc/design_review.rst](doc/design_review.rst)).
- RTL freeze is not declared, and coverage is not yet held in CI.

## Use

`make test` is the test command. It runs what CI runs: the sign-off command's lock, design,
bench and mutant checks on both levels, synthesis and placement of the partition, equivalence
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
