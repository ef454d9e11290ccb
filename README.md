# Opotiki-AMU

Opotiki-AMU is the atomic multicast unit of a GPU scale-up switch. It takes a multicast
atomic (min, max or first arrival, each with fetch) from the ingress crossbar, serializes it
against atomics in flight to the same 64-byte line, sends one unicast request to each member
of its group, combines the values that the members return, and answers with one 256-bit
completion. It is built in ASAP7 for 850 MHz as a top level (`amu`) and four copies of one
hardened collection partition (`amu_collect`), with 28 SRAM macros.

<img src="runs/amu_route_t20.png" alt="Routed top level (layout T20): the clock pin at the middle of the north edge, the band with the hazard and group table macros, the four partitions below" width="260">

Both levels are **signed off**. The partition `amu_collect` ended its whole run S11 on layout
P4 in SIGNOFF PASS, and the top `amu` its whole run S15 on layout T20 (built on P4), 29 groups
passed, with the specification's die-area goals at both levels and nothing pending for either.
T20 adds three M6 supply pairs across each row of partitions at the point where the sign-off
command's drop solver draws the partitions' current; the top's drop is 1.47% on VDD and 1.40%
on VSS against its 2.0% share ([runs/top_signoff.rst](runs/top_signoff.rst)).

**Release 1.1 is declared at commit `db24394`, signed off at both levels.** A clean `make
signoff` from a fresh clone of that commit, with an empty build folder and an empty HOME,
rebuilt both levels and passed all 17 of its steps in 3 h 0 min: the partition's run S16 and
the top's run S17 both ended in SIGNOFF PASS, and every one of the project's own checks passed
([runs/release.rst](runs/release.rst)). The hand-off that the run wrote in `build/handoff/` is
the release ([runs/handoff.rst](runs/handoff.rst)). Release 1.0 (commit `dc8ac01`, layouts P4
and T19) was declared with the top not signed off, its drop open on a `tool:` row; release 1.1
replaces it.

## Targets

Figures come from the runs in [runs/runs.rst](runs/runs.rst) and the testbench runs at the
commit named. S11 is the partition's whole sign-off run on its layout P4 and S15 the top's
whole run on its layout T20, built on P4, both SIGNOFF PASS. S12 is the top's previous run on
T19 and T14 the top layout before the T15 series. The release run repeated S11 and S15 at
`db24394` as S16 and S17 on the same layouts, rebuilt from scratch, byte for byte the same GDS and the same figures (record checks 21 of 21 and 22 of 22). "Not yet" marks a
target that no run has measured.

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with OCV | 850 MHz (1176 ps), slack >= 0 | +143.6 ps partition, +138.3 ps top (sign-off, slack 42 of 42 items; T19 +167.8 ps) | S11 at 2b501ef, S15 at 1940348 |
| hold at SS and FF | slack >= 0 | partition +40.7 ps SS, +12.7 ps FF; top +28.5 ps SS, +8.2 ps FF (sign-off; T19 +27.3, +8.1 ps; T14 +31.2, +7.4 ps); flat +28.5 ps SS, +8.2 ps FF | S11, S15 |
| flat across the hierarchy | slack >= 0, port registers within 30 ps | setup +135.4 ps SS, hold +8.2 ps FF; port registers within -14.0 / +14.7 ps of their mean at SS and -15.7 / +15.2 ps at FF, both modes (T19 +19.4 and +16.6 ps) | `make flat-timing`, `make port-skew` in the release run |
| scan shift 100 MHz | slack >= 0 | partition +5,563 ps, top +488.6 ps setup at SS (sign-off); chains flushed at both levels (`make scan-shift`, 4 of 4 on P4, 17 of 17 on T20) | S11, S15, release run |
| ring 50 MHz | slack >= 0 | passes in the top's sign-off slack items | S15 |
| uncertainty | 35 ps setup, 8 ps hold | in the SDC of both levels and modes | `constraints/` |
| I/O budgets | 530 / 530 / 470 / 590 ps, ring 40% | in the SDC, from the mean clock arrival; held by the sign-off sdc check | S2 |
| outline, top | taller than wide, about 1.6:1, 56% | 332.8 x 530.0 um die, 1.60, 56.6% placed | P05 |
| outline, partition | near square, 56% | 143.7 x 143.9 um die, 1.00, 57.7% placed | P06 |
| channels between partitions | 10 um or less | 8.6 to 8.7 um | P05 |
| pin edges | west, east, north as specified | 0 pins off their edge at either level | P05, P06 |
| routing layers | partition M1-M5, top to M7, M8-M9 power | partition: 0 nets above M5 (sign-off) | S2 |
| SLVT share | at most 35% per level | 0.3% partition, 3.5% top (`make check-vt`) | P4, T20 |
| clock pin slew | 60 ps at TT (sign-off's ASAP7 bar) | 30.7 ps partition, 32.8 ps top (sign-off) | S11, S15 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.21% VDD, 0.21% VSS; top 1.47% VDD, 1.40% VSS (sign-off, with bench activity; levels added 1.68% and 1.61%); the layout's own solution 1.44% and 1.47% (`make check-ir`) | S11, S15 |
| power | reported | 41.5 mW partition; 224.0 mW top with its four partitions and eight memories (sign-off, typical corner, bench activity) | S11, S15 |
| die area | at most 20,700 um2 partition, 176,400 um2 top (outline at RTL freeze) | 20,686.8 um2 partition, 176,388.4 um2 top (both sign-off goals pass) | S11, S15 |
| hazard latency | at most 4 cycles | 4 | bench `latency` at fc89ca9 |
| write-back latency | at most 7 cycles | 6 | bench `latency` at fc89ca9 |
| member requests | at least 950 per 1000 cycles | 1000 | bench `workload` at fc89ca9 |
| responses, burst | at least 3800 per 1000 cycles | 4000 | bench `burst` at fc89ca9 |
| responses, spread traffic | reported (design review, R17) | 3200, counted at the senders, from the first response sent to the last | bench `burst` at fc89ca9 |
| responses, interleaved tags | one per two cycles per partition | 506 per 1000 cycles | bench at fc89ca9 |
| macro orientation | pins face the logic they serve | both levels pass (own check) | `make check-floorplan`, P4 and T20 |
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
rebuild gives the same bytes), the partition's whole sign-off (S3, S5, S7, S9, S11, S13 and
S16, SIGNOFF PASS, the last three on P4, [runs/partition_route.rst](runs/partition_route.rst)),
the top's whole sign-off (S15 and S17 on T20, SIGNOFF PASS,
[runs/top_signoff.rst](runs/top_signoff.rst)), flat timing and the port-register check across
the hierarchy with at least 10 ps to spare at SS and FF in both modes
([runs/flat_timing.rst](runs/flat_timing.rst)), the scan shift simulation through all 4
partition chains and all 17 top chains, the project's own checks on P4 and T20, the hand-off
views of both levels (`make handoff`), and a clean `make signoff` from a fresh clone (17 of 17
steps, both levels SIGNOFF PASS, [runs/release.rst](runs/release.rst)).

Open:

- T20 replaces T19 in the flow because its whole run passes, but it is not better everywhere.
  Against T19 every setup slack is lower (top, functional mode at SS, +138.3 ps against
  +167.8; shift mode +488.6 against +568.4) and it takes 302 more hold buffers (5,762); its
  hold is within 1.2 ps of T19's at every corner (0.5 ps lower at TT), and its port-register
  margin is larger (15.4 ps at SS and 14.7 at FF, against 10.7 and 13.5). Against T14, the layout that the closure
  work compares with, it has fewer hold buffers (5,762 against 9,530) and a larger
  port-register margin, but its hold is 2.7 ps lower at SS (+28.5 against +31.2) and 0.6 ps
  lower at TT, and its shift-mode setup 1.2 ps lower at FF
  ([runs/top_signoff.rst](runs/top_signoff.rst)).
- No whole top run on T14 with the corrected limits is on record: S8 was cut off by a machine
  stop, and a second attempt on T14 rebuilt from S8's commit was stopped during its partition
  run to leave the machine to the first release run. T14's record is S6 (old limits) with its
  power and drop run.
- The top's registers see 457.0 ps of clock latency at SS and 35.3 ps of skew; the top's own
  port registers spread over 28.7 ps of the 60 ps window, their latest a crossbar payload
  register behind a clock gate, since no step balances the gated trees after routing.
- Each response and ingress input still needs about two hold buffers: the 5% derates on both
  clock paths of a port come to about 27 ps at 272 ps of latency (FF), more than the port and
  its input buffer give, since the timer gives an input's reference register no reconvergence
  credit against the capturing one although both run through the same trunk and band root
  (19.4 ps of it on the shared part alone on T19's worst input, [runs/top_signoff.rst](runs/top_signoff.rst)).
- Of the nine mutants that S5 and S6 left alive, four are caught by new tests and five are
  not: four look equivalent or unreachable, one is not proved either way
  ([runs/mutants.rst](runs/mutants.rst)). S11 and S15 caught 28 of 30 and 19 of 20 in the
  partition, 96.7% and 95.0% at the top.
- At four jobs the top's whole run S15 reached 49.4 GB in the command's process tree,
  resident and swapped (47.1 GB resident, 12 minutes in); in the
  release run, alone, the whole `make signoff` process tree peaked at 44.9 GB resident with
  none of it swapped. `make signoff` runs both levels at four jobs, one after the other. That
  it completes on a 48 GB machine without swap is likely from that figure but not shown: this
  machine has 47 GB and 40 GB of swap ([runs/release.rst](runs/release.rst)).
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
fresh clone with an empty HOME at 529244b, alone on the machine, `.ci/run` passed 11 of 11
steps in 14.6 minutes: the top's quick checks took 14.6 minutes, most of it the mutant proofs
(at b0e7790, 14.7 minutes; at a291bb6, 15.3 minutes; at 7f2db46, 15.6 minutes). The testbench used to compile in 18 minutes, once in each lane;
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
| `make signoff` | both levels to GDS, the sign-off command on each at four jobs, then the project's own checks and the hand-off (3 h 0 min from a fresh clone, at most 44.9 GB) |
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
