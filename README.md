# Opotiki-AMU

Opotiki-AMU is the atomic multicast unit of a GPU scale-up switch. It takes a multicast
atomic (min, max or first arrival, each with fetch) from the ingress crossbar, serializes it
against atomics in flight to the same 64-byte line, sends one unicast request to each member
of its group, combines the values that the members return, and answers with one 256-bit
completion. It is built in ASAP7 for 850 MHz as a top level (`amu`) and four copies of one
hardened collection partition (`amu_collect`), with 28 SRAM macros.

<img src="runs/amu_route_t19.png" alt="Routed top level (layout T19): the clock pin at the middle of the north edge, the band with the hazard and group table macros, the four partitions below" width="260">

The partition `amu_collect` is **signed off**: its whole run S11 on layout P4 ended in SIGNOFF
PASS with the specification's die-area goal. The top `amu` is **not signed off**. Its whole run
S12 on layout T19 ended in SIGNOFF OPEN: 28 groups passed, and the static drop stays open on its
pending `tool:` row. The sign-off command solves the top's grid with each partition as one
instance node at its centre and reads 3.43% of VDD there, while every standard-cell pin of the
same solution lies within 0.99%; the project's own drop check stands in (1.53%). Both levels are
routed with no router violation and have GDS.

**Release 1.0 is declared at commit `dc8ac01`, not signed off.** A clean `make signoff` from a
fresh clone of that commit, with an empty build folder and an empty HOME, rebuilt both levels
and passed all 17 of its steps in 3 h 4 min: the partition's run S13 ended in SIGNOFF PASS, the
top's run S14 in SIGNOFF OPEN with only the drop open on its `tool:` row, and every one of the
project's own checks passed ([runs/release.rst](runs/release.rst)). A fault of the sign-off
command stays listed with its best figure and cause while the release goes on from the best
routed database; the hand-off that the run wrote in `build/handoff/` is the release
([runs/handoff.rst](runs/handoff.rst)).

## Targets

Figures come from the runs in [runs/runs.rst](runs/runs.rst) and the testbench runs at the
commit named. S11 is the partition's whole sign-off run on its layout P4 (SIGNOFF PASS) and
S12 the top's whole run on its layout T19, built on P4. S9 and S10 are the previous pair (P3 and
T15g), and T14 the top layout before those. The release run repeated S11 and S12 at `dc8ac01`
as S13 and S14 on the same layouts, byte for byte, with the same figures. "Not yet" marks a
target that no run has measured.

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with OCV | 850 MHz (1176 ps), slack >= 0 | +143.6 ps partition, +167.8 ps top (sign-off, slack 42 of 42 items; S9 and S10 +99.8 and +135.7 ps) | S11 at 2b501ef, S12 at ecfb17c |
| hold at SS and FF | slack >= 0 | partition +40.7 ps SS, +12.7 ps FF; top +27.3 ps SS, +8.1 ps FF (sign-off; S10 +32.1, +10.3 ps; T14 +31.2, +7.4 ps); flat +30.3 ps SS, +9.8 ps FF | S11, S12 |
| flat across the hierarchy | slack >= 0, port registers within 30 ps | setup +143.6 ps SS, hold +9.8 ps FF; port registers within -13.5 / +19.4 ps of their mean at SS and -16.6 / +16.5 ps at FF, both modes (S9 and S10 +20.8 and +20.5 ps) | `make flat-timing`, `make port-skew` on S11 and S12 at e0d87e3 |
| scan shift 100 MHz | slack >= 0 | partition +5,563 ps, top +568.4 ps setup at SS (sign-off); chains flushed at both levels (`make scan-shift`, 4 of 4 on P4, 17 of 17 on T19) | S11, S12 |
| ring 50 MHz | slack >= 0 | passes in the top's sign-off slack items | S12 |
| uncertainty | 35 ps setup, 8 ps hold | in the SDC of both levels and modes | `constraints/` |
| I/O budgets | 530 / 530 / 470 / 590 ps, ring 40% | in the SDC, from the mean clock arrival; held by the sign-off sdc check | S2 |
| outline, top | taller than wide, about 1.6:1, 56% | 332.8 x 530.0 um die, 1.60, 56.6% placed | P05 |
| outline, partition | near square, 56% | 143.7 x 143.9 um die, 1.00, 57.7% placed | P06 |
| channels between partitions | 10 um or less | 8.6 to 8.7 um | P05 |
| pin edges | west, east, north as specified | 0 pins off their edge at either level | P05, P06 |
| routing layers | partition M1-M5, top to M7, M8-M9 power | partition: 0 nets above M5 (sign-off) | S2 |
| SLVT share | at most 35% per level | 0.3% partition, 4.3% top (`make check-vt`) | P4, T19 |
| clock pin slew | 60 ps at TT (sign-off's ASAP7 bar) | 30.7 ps partition, 29.5 ps top (sign-off; S9 58.0 ps) | S11, S12 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.21% VDD, 0.21% VSS (sign-off, with bench activity); top: sign-off 0.99% VDD and 0.80% VSS at every standard-cell pin but 3.43% and 3.36% at the partitions' instance nodes (open, pending `tool:`), 1.53% VDD and 1.52% VSS from the layout's own solution (`make check-ir` on T19, standing in) | S11, S12 |
| power | reported | 41.5 mW partition; 223.7 mW top with its four partitions and eight memories (sign-off, typical corner, bench activity) | S11, S12 |
| die area | at most 20,700 um2 partition, 176,400 um2 top (outline at RTL freeze) | 20,686.8 um2 partition, 176,388.4 um2 top (both sign-off goals pass) | S11, S12 |
| hazard latency | at most 4 cycles | 4 | bench `latency` at fc89ca9 |
| write-back latency | at most 7 cycles | 6 | bench `latency` at fc89ca9 |
| member requests | at least 950 per 1000 cycles | 1000 | bench `workload` at fc89ca9 |
| responses, burst | at least 3800 per 1000 cycles | 4000 | bench `burst` at fc89ca9 |
| responses, spread traffic | reported (design review, R17) | 3200 | bench `burst` at fc89ca9 |
| responses, interleaved tags | one per two cycles per partition | 506 per 1000 cycles | bench at fc89ca9 |
| macro orientation | pins face the logic they serve | both levels pass (own check) | `make check-floorplan`, P4 and T19 |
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
rebuild gives the same bytes), the partition's whole sign-off (S3, S5, S7, S9, S11 and S13, SIGNOFF PASS, the last
two on P4, [runs/partition_route.rst](runs/partition_route.rst)), flat timing and the port-register
check across the hierarchy with at least 10 ps to spare at SS and FF in both modes
([runs/flat_timing.rst](runs/flat_timing.rst)), the scan shift simulation through all 4
partition chains and all 17 top chains, the project's own checks on P4 and T19, and the
hand-off views of both levels (`make handoff`), and a clean `make signoff` from a fresh clone
(17 of 17 steps, [runs/release.rst](runs/release.rst)).

Open:

- The top's whole run S12 on T19 ([runs/top_signoff.rst](runs/top_signoff.rst)) ended in
  SIGNOFF OPEN: 28 groups passed, levels and both die-area goals included, and the static drop
  is open. The sign-off command solves the top's grid with each partition as one instance node
  on M1 at its centre, where the partition has no pin, and reads 3.43% on VDD and 3.36% on VSS
  there; in the same solution every standard-cell pin lies within 0.99% and 0.80%. `amu:ir`
  stands in `signoff/pending` as a `tool:` row (tried again in S12 and S14 with the same result), and
  `make check-ir` (the layout's own solution, each partition's current spread over its straps)
  stands in at 1.53% and 1.52% of the slow corner's supply against the top's 2.0% share. With
  the partition's 0.21%, the levels add to at most 1.8%, within 3%. The top therefore cannot
  reach SIGNOFF PASS while that row stands: release 1.0 is declared at `dc8ac01` as not signed
  off.
- T19 ([runs/top_clock.rst](runs/top_clock.rst)) replaces T15g in the flow, although its whole
  run is SIGNOFF OPEN rather than PASS (on the same drop row) and its hold slack is below
  T15g's at every corner and below T14's at SS and TT (+27.3 ps against +31.2, +17.0 against
  +17.1; +8.1 against +7.4 at FF). It takes 5,460 hold buffers (T15g 5,411, T14 9,530), the
  top's registers see 456.0 ps of latency at SS and 36.0 ps of skew, every setup slack is above
  T15g's, and the port registers across the hierarchy keep 10.7 ps (SS) and 13.5 ps (FF) to the
  30 ps limit. The top's own port registers spread over 32.9 ps, a little over half the window:
  four crossbar payload registers behind clock gates arrive late once routed, and no step
  balances the gated trees after routing.
- No whole top run on T14 with the corrected limits is on record: S8 was cut off by a machine
  stop, and a second attempt on T14 rebuilt from S8's commit was stopped during its partition
  run to leave the machine to the release run. T14's record is S6 (old limits) with its power
  and drop run.
- Each response and ingress input still needs about two hold buffers: the 5% derates on both
  clock paths of a port come to about 27 ps at 272 ps of latency (FF), more than the port and
  its input buffer give, since the timer gives an input's reference register no reconvergence
  credit against the capturing one although both run through the same trunk and band root
  (19.4 ps of it on the shared part alone on T19's worst input, [runs/top_signoff.rst](runs/top_signoff.rst)).
- Of the nine mutants that S5 and S6 left alive, four are caught by new tests and five are
  not: four look equivalent or unreachable, one is not proved either way
  ([runs/mutants.rst](runs/mutants.rst)). S11 and S12 caught 28 of 30 and 19 of 20 in the
  partition, 96.7% and 95.0% at the top.
- At four jobs the top's whole run reached 45.1 GB in the command's process tree (S12, 2 h 10
  min, 72 MB in swap), and the release run's whole process tree 45.0 GB resident. At two jobs a
  measuring run reached 47.4 GB in 16 minutes (9.6 GB in swap), and at one job 40.0 GB in its
  first 58 minutes, after which both were stopped. `make signoff` runs both levels at four jobs
  and needs about 46 GB; that it completes on a 48 GB machine without swap is not shown (this
  machine has 47 GB and 40 GB of swap; [runs/top_signoff.rst](runs/top_signoff.rst)).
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
fresh clone with an empty HOME at b0e7790, alone on the machine, `.ci/run` passed 11 of 11
steps in 14.7 minutes: the top's quick checks took 14.6 minutes, most of it the mutant proofs
(at a291bb6, 15.3 minutes; at 7f2db46, 15.6 minutes). The testbench used to compile in 18 minutes, once in each lane;
it now compiles in about a minute. Earlier trials took 27.5 minutes alone (f2f43db) and 18.8
minutes with the partition's whole run beside it (2b501ef, process tree at most 37.0 GB).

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
| `make signoff` | both levels to GDS, the sign-off command on each at four jobs, then the project's own checks and the hand-off (3 h 4 min from a fresh clone, about 46 GB) |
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
