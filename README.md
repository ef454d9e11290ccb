# Opotiki-AMU

Opotiki-AMU is the atomic multicast unit of a GPU scale-up switch. It takes a multicast
atomic (min, max or first arrival, each with fetch) from the ingress crossbar, serializes it
against atomics in flight to the same 64-byte line, sends one unicast request to each member
of its group, combines the values that the members return, and answers with one 256-bit
completion. It is built in ASAP7 for 850 MHz as a top level (`amu`) and four copies of one
hardened collection partition (`amu_collect`), with 28 SRAM macros.

<img src="runs/amu_route.png" alt="Routed top level: the north band with the hazard and group table macros, the four partitions below" width="260">

The partition `amu_collect` is **signed off**: its whole sign-off run S3 on layout P3 ended
in SIGNOFF PASS. The top `amu` is **not yet signed off**: its whole run on layout T11 had
passed every group it had finished when this was written (see Status), and its floorplan
check fails on one macro's orientation. Both levels are routed with no router violation and
have GDS.

## Targets

Figures come from the runs in [runs/runs.rst](runs/runs.rst) and the testbench runs at the
commit named. S3 is the partition's third whole sign-off run (SIGNOFF PASS), T11 the top's
routed layout. "Not yet" marks a target that no run has measured.

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with OCV | 850 MHz (1176 ps), slack >= 0 | +99.8 ps partition (sign-off); top slack 42 of 42 items pass (sign-off run on T11); flow +57.0 ps | S3; T11 at 8af018c |
| hold at SS and FF | slack >= 0 | partition +31.4 ps SS, +12.4 ps FF (sign-off); top passes in the sign-off run; flat +29.4 ps SS, +10.5 ps FF | S3, T11 |
| flat across the hierarchy | slack >= 0, port registers within 30 ps | setup +64.3 ps SS, hold +10.5 ps FF; port registers within 19.5 ps of their mean | `make flat-timing`, `make port-skew`, P3 and T11 |
| scan shift 100 MHz | slack >= 0 | partition +5,532 ps setup at SS (sign-off); top +481.8 ps flat; chains flushed at both levels (`make scan-shift`) | S3, T11 |
| ring 50 MHz | slack >= 0 | passes in the top's sign-off slack items | T11 |
| uncertainty | 35 ps setup, 8 ps hold | in the SDC of both levels and modes | `constraints/` |
| I/O budgets | 530 / 530 / 470 / 590 ps, ring 40% | in the SDC, from the mean clock arrival; held by the sign-off sdc check | S2 |
| outline, top | taller than wide, about 1.6:1, 56% | 332.8 x 530.0 um die, 1.60, 56.6% placed | P05 |
| outline, partition | near square, 56% | 143.7 x 143.9 um die, 1.00, 57.7% placed | P06 |
| channels between partitions | 10 um or less | 8.6 to 8.7 um | P05 |
| pin edges | west, east, north as specified | 0 pins off their edge at either level | P05, P06 |
| routing layers | partition M1-M5, top to M7, M8-M9 power | partition: 0 nets above M5 (sign-off) | S2 |
| SLVT share | at most 35% per level | 0.1% partition, 1.6% top (`make check-vt`) | P3, T11 |
| clock pin slew | 60 ps at TT (sign-off's ASAP7 bar) | 58.0 ps partition; top passes the sign-off clocks group | S3, T11 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.18% (sign-off, with bench activity); top 2.31% VDD, 2.18% VSS from the flow without activity (estimate, over its share); top sign-off figure not yet in | S3, T11 |
| hazard latency | at most 4 cycles | 4 | bench `latency` at fc89ca9 |
| write-back latency | at most 7 cycles | 6 | bench `latency` at fc89ca9 |
| member requests | at least 950 per 1000 cycles | 1000 | bench `workload` at fc89ca9 |
| responses, burst | at least 3800 per 1000 cycles | 4000 | bench `burst` at fc89ca9 |
| responses, spread traffic | reported (second review, case 6) | 3200 | bench `burst` at fc89ca9 |
| responses, interleaved tags | one per two cycles per partition | 506 per 1000 cycles | bench at fc89ca9 |
| macro orientation | pins face the logic they serve | partition passes; top fails on the group table macro `u_expand.u_group3` (own check) | `make check-floorplan`, T11 |
| withdrawn macro shape | referenced nowhere | no netlist instances it (`make check-withdrawn`) | 213ba22 |
| cells | about 24,000 a partition, 18,000 top | 48,638 partition, 47,667 top (synthesis) | P02, P05 |

Macro timing rests on the kit's single typical view of each SRAM, so every figure that
involves a macro path is an estimate.

## Status

RTL frozen at commit `f0822f5`; the outline is fixed with it (partition die 143.7 x 143.9 um,
top die 332.8 x 530.0 um).

Closed: the specification and its review table, three protocol models, the RTL of every
unit, the self-checking testbench (11 runs, all passing; line and branch coverage pass the
sign-off bar at both levels and are held in CI), constraints for both modes at both levels,
synthesis, scan, clock trees, routing and GDS at both levels, the partition's whole sign-off
(S3, SIGNOFF PASS, [runs/partition_route.rst](runs/partition_route.rst)), flat timing and
port-register arrival across the hierarchy ([runs/flat_timing.rst](runs/flat_timing.rst)),
the scan shift simulation through all 4 partition chains and all 17 top chains, and the
hand-off views of both levels (`make handoff`).

Open:

- The top's whole sign-off run on T11 had passed lock, size, structure, design, crossings,
  equiv, grid, placement, bench, coverage, parasitics, electrical, slack (42 of 42),
  corners, rtl, lvs, macros, gatesim, exceptions, constrained, clocks, sdc, routing and
  mutants, and was still in drc, power and IR drop when this was written
  ([runs/top_signoff.rst](runs/top_signoff.rst)). The top is not signed off until that run
  ends in SIGNOFF PASS. Its drop estimate from the flow, without activity, is over the top's
  2.0% share.
- The project's floorplan check fails at the top: the group table macro `u_expand.u_group3`
  stands mirrored with its pins away from its logic (pending row in `signoff/pending`).
- The top still takes 6,667 hold buffers (down from about 19,000 once scan chains follow
  their clock gates, [runs/top_route.rst](runs/top_route.rst)), mostly on scan shift steps.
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
