# Opotiki-AMU

Opotiki-AMU is the atomic multicast unit of a GPU scale-up switch. It takes a multicast
atomic (min, max or first arrival, each with fetch) from the ingress crossbar, serializes it
against atomics in flight to the same 64-byte line, sends one unicast request to each member
of its group, combines the values that the members return, and answers with one 256-bit
completion. It is built in ASAP7 for 850 MHz as a top level (`amu`) and four copies of one
hardened collection partition (`amu_collect`), with 28 SRAM macros.

<img src="runs/amu_route_t15g.png" alt="Routed top level (layout T15g): the clock pin at the middle of the north edge, the band with the hazard and group table macros, the four partitions below" width="260">

The partition `amu_collect` is **signed off**: its whole run S9 on layout P3 ended in SIGNOFF
PASS with the specification's die-area goal (S3, S5 and S7 before it on the same layout).
The top `amu` is **not signed off**. Its whole run S10 on layout T15g, with the corrected
limits, ended in SIGNOFF OPEN: 28 groups passed, and the static drop stays open on its
pending `tool:` row. The sign-off command solves the top's grid with each partition as one
instance node at its centre and reads 3.43% of VDD there, while every standard-cell pin of
the same solution lies within 0.99%; the project's own drop check stands in (1.53%). T15g
brings the clock in from the north edge and takes 5,411 hold buffers where T14 took 9,530,
with every slack at or above T14's. Both levels are routed with no router violation and have
GDS.

## Targets

Figures come from the runs in [runs/runs.rst](runs/runs.rst) and the testbench runs at the
commit named. S9 is the partition's sixth whole sign-off run (SIGNOFF PASS; S3, S5 and S7 gave
the same figures) and S10 the top's whole run on its layout T15g. T14 is the top's previous
layout, with its whole run S6 (old limits) and its power and drop run with the corrected limits
("power run"). "Not yet" marks a target that no run has measured.

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with OCV | 850 MHz (1176 ps), slack >= 0 | +99.8 ps partition, +135.7 ps top (sign-off, slack 42 of 42 items; T14 +88.5 ps) | S9 at 10aa2b3, S10 at a3a3e58 |
| hold at SS and FF | slack >= 0 | partition +31.4 ps SS, +12.4 ps FF; top +32.1 ps SS, +10.3 ps FF (sign-off; T14 +31.2, +7.4 ps); flat +31.4 ps SS, +10.2 ps FF | S9, S10 |
| flat across the hierarchy | slack >= 0, port registers within 30 ps | setup +99.8 ps SS, hold +10.2 ps FF; port registers within -11.4 / +20.8 ps of their mean at SS and -14.2 / +20.5 ps at FF (T14 +25.9 ps at SS) | `make flat-timing`, `make port-skew` on S9 and S10 |
| scan shift 100 MHz | slack >= 0 | partition +5,532 ps, top +679.2 ps setup at SS (sign-off); chains flushed at both levels (`make scan-shift`, 17 of 17 top chains on T15g) | S9, S10 |
| ring 50 MHz | slack >= 0 | passes in the top's sign-off slack items | S10 |
| uncertainty | 35 ps setup, 8 ps hold | in the SDC of both levels and modes | `constraints/` |
| I/O budgets | 530 / 530 / 470 / 590 ps, ring 40% | in the SDC, from the mean clock arrival; held by the sign-off sdc check | S2 |
| outline, top | taller than wide, about 1.6:1, 56% | 332.8 x 530.0 um die, 1.60, 56.6% placed | P05 |
| outline, partition | near square, 56% | 143.7 x 143.9 um die, 1.00, 57.7% placed | P06 |
| channels between partitions | 10 um or less | 8.6 to 8.7 um | P05 |
| pin edges | west, east, north as specified | 0 pins off their edge at either level | P05, P06 |
| routing layers | partition M1-M5, top to M7, M8-M9 power | partition: 0 nets above M5 (sign-off) | S2 |
| SLVT share | at most 35% per level | 0.1% partition, 4.6% top (`make check-vt`) | P3, T15g |
| clock pin slew | 60 ps at TT (sign-off's ASAP7 bar) | 58.0 ps partition, 31.0 ps top (sign-off) | S9, S10 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.16% VDD, 0.18% VSS (sign-off, with bench activity); top: sign-off 0.99% VDD and 0.80% VSS at every standard-cell pin but 3.43% and 3.36% at the partitions' instance nodes (open, pending `tool:`), 1.53% VDD and 1.52% VSS from the layout's own solution (`make check-ir`, standing in) | S9, S10 |
| power | reported | 41.5 mW partition; 223.7 mW top with its four partitions and eight memories (sign-off, typical corner, bench activity; T14 225.1 mW) | S9, S10 |
| die area | at most 20,700 um2 partition, 176,400 um2 top (outline at RTL freeze) | 20,686.8 um2 partition, 176,388.4 um2 top (both sign-off goals pass) | S9, S10 |
| hazard latency | at most 4 cycles | 4 | bench `latency` at fc89ca9 |
| write-back latency | at most 7 cycles | 6 | bench `latency` at fc89ca9 |
| member requests | at least 950 per 1000 cycles | 1000 | bench `workload` at fc89ca9 |
| responses, burst | at least 3800 per 1000 cycles | 4000 | bench `burst` at fc89ca9 |
| responses, spread traffic | reported (design review, R17) | 3200 | bench `burst` at fc89ca9 |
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
rebuild gives the same bytes), the partition's whole sign-off (S3, S5, S7 and S9, SIGNOFF PASS,
[runs/partition_route.rst](runs/partition_route.rst)), flat timing and the port-register
check across the hierarchy ([runs/flat_timing.rst](runs/flat_timing.rst)),
the scan shift simulation through all 4 partition chains and all 17 top chains, and the
hand-off views of both levels (`make handoff`).

Open:

- The top's whole run S10 on T15g ([runs/top_signoff.rst](runs/top_signoff.rst)) ended in
  SIGNOFF OPEN: 28 groups passed, levels and both die-area goals included, and the static drop
  is open. The sign-off command solves the top's grid with each partition as one instance node
  on M1 at its centre, where the partition has no pin, and reads 3.43% on VDD and 3.36% on VSS
  there; in the same solution every standard-cell pin lies within 0.99% and 0.80%. `amu:ir`
  stands in `signoff/pending` as a `tool:` row, and `make check-ir` (the layout's own solution,
  each partition's current spread over its straps) stands in at 1.53% and 1.52% of the slow
  corner's supply against the top's 2.0% share. With the partition's 0.18%, the levels add to
  at most 1.7%, within 3%. The top therefore cannot reach SIGNOFF PASS while that row stands.
- T15g ([runs/top_clock.rst](runs/top_clock.rst)) replaces T14 in the flow, although its whole
  run is SIGNOFF OPEN rather than PASS, on the same drop row that T14's power run fails: `clk_core` enters at the north
  edge, the partitions' taps are aimed by a figure the flow computes from both levels' port
  registers, and hold repair keeps 90 ps of setup slack. It takes 5,411 hold buffers (T14
  9,530), the top's registers see 449.8 ps of latency at SS and 42.6 ps of skew (T14 639.8 and
  49.9), and every sign-off slack is at or above T14's. The port registers across the hierarchy
  keep 9.2 ps (SS) and 9.5 ps (FF) to the 30 ps limit (T14 4.1 ps), 0.8 ps short of the aim of
  10 ps, because at FF the partitions' port registers arrive 6 to 14 ps after the top's
  ([runs/flat_timing.rst](runs/flat_timing.rst)).
- No whole top run on T14 with the corrected limits is on record: S8 was cut off by a machine
  stop, and T14's record is S6 (old limits) with its power and drop run.
- Each response and ingress input still needs about two hold buffers: the 5% derates on both
  clock paths of a port, which share nothing with the reference register, come to about 27 ps
  at 271 ps of latency, more than the port and its input buffer give.
- Of the nine mutants that S5 and S6 left alive, four are caught by new tests and five are
  not: four look equivalent or unreachable, one is not proved either way
  ([runs/mutants.rst](runs/mutants.rst)). S9 and S10 measured the new bench: 28 of 30 and 19 of
  20 caught in the partition, 96.7% and 95.0% at the top.
- At four jobs the top's whole run reached 47.5 GB in the command's process tree (S10, 3 h 24
  min with swap), so `make signoff` runs the top at two jobs; that setting's peak has not been
  measured. No clean `make signoff` from a fresh clone has been run, so release 1.0 is not
  declared.
- Cell counts are 2.0 times (partition) and 2.6 times (top) the plan's estimate ([runs/sizing.rst](runs/sizing.rst)).
- The spread-traffic case of the design review (R17) stays open with the figure above
  ([doc/design_review.rst](doc/design_review.rst)).

## Use

`make test` is the test command. It runs what CI runs: the sign-off command's lock, design,
bench, mutant and coverage checks on both levels, synthesis and placement of the partition, equivalence
of its placed netlist with the RTL, the early sign-off check on both levels, and the project's
floorplan and macro checks, each seen to fail once on a planted fault. The steps run in two lanes
side by side (the top's quick checks in one, the partition's layout, early and own checks and
then its quick checks in the other), and the summary lists every step with its time. From a
fresh clone with an empty HOME at a3a3e58, `.ci/run` passed 11 of 11 steps in 28 minutes, with
the partition's whole sign-off run beside it on the machine, and its process tree peaked at
37.2 GB. At f2f43db, alone on the machine, it passed 11 of 11 in 27.5 minutes; the top's quick
checks (25.7 minutes) set that time. Run one after the other, the same steps took 51.6 minutes
under load (10aa2b3) and 37 to 39 minutes alone.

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
| `make hold-census` | where the top's hold buffers end and what each class of path needs (analysis; `CENSUS_RUN=` a sign-off run folder) |
| `make signoff` | both levels to GDS, the sign-off command on each, then the project's own checks |
| `make handoff` | GDS, abstracts, timing views, netlists with and without supply pins, parasitics, stand-alone constraints and pin order of both levels, with a manifest, in `build/handoff/` |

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
