# Opotiki-AMU

Opotiki-AMU is the atomic multicast unit of a GPU scale-up switch. It takes a multicast
atomic (min, max or first arrival, each with fetch) from the ingress crossbar, serializes it
against atomics in flight to the same 64-byte line, sends one unicast request to each member
of its group, combines the values that the members return, and answers with one 256-bit
completion. It is built in ASAP7 for 850 MHz as a top level (`amu`) and four copies of one
hardened collection partition (`amu_collect`), with 28 SRAM macros.

<img src="runs/amu_route_t21.png" alt="Routed top level (layout T21): the clock pin at the middle of the north edge, the band with the hazard and group table macros, the four partitions below" width="260">

Both levels of the current commit pass the sign-off command. The partition `amu_collect`
ended its whole run S19 on layout P4 in SIGNOFF PASS, and the top `amu` its whole run S20 on
layout T21 (built on P4) in SIGNOFF PASS, 29 groups passed, with the specification's die-area
goals at both levels and nothing pending for either
([runs/top_signoff.rst](runs/top_signoff.rst)); every one of the project's own checks passes
on those layouts. The top's expander sends a member request every cycle while credits last
and can start an atomic every second cycle, both sending links close their credit loop in
n+3 edges, and the shift mode times `scan_en` and `test_mode` as inputs at both levels.

S19 ran in a clean `make signoff` from a fresh clone of commit `60d56a9`, which was stopped
after the partition for two faults of that commit's top found beside it, in its shift
constraints and its outline; S20 judged the mended top in the main build, and the own checks
ran there one by one ([runs/release.rst](runs/release.rst)). No single clean `make signoff`
of the current commit is on record, so no release is declared at it. **Release 1.1** (commit `db24394`, layouts P4 and
T20, runs S16 and S17) is the last declared release, signed off at both levels; it predates
the mends of the member request and completion credit loops, the start rate of small groups
and the shift mode's timing of `scan_en` and `test_mode`.

## Targets

Figures come from the runs in [runs/runs.rst](runs/runs.rst) and the testbench runs at the
commit named. S19 is the partition's whole sign-off run on its layout P4 and S20 the top's
whole run on its layout T21, built on P4, both SIGNOFF PASS at the current RTL and
constraints. S15 is the top's previous run, on T20 before the mends, and T14 the top layout
before the T15 series. "Not yet" marks a target that no run has measured.

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with OCV | 850 MHz (1176 ps), slack >= 0 | +143.6 ps partition, +144.4 ps top (sign-off, slack 42 of 42 items; T20 +138.3 ps) | S19 at 60d56a9, S20 at 7370242 |
| hold at SS and FF | slack >= 0 | partition +40.7 ps SS, +12.7 ps FF; top +26.6 ps SS, +10.2 ps FF (sign-off; T20 +28.5, +8.2 ps; T14 +31.2, +7.4 ps); flat +26.6 ps SS, +10.2 ps FF | S19, S20, `make flat-timing` |
| flat across the hierarchy | slack >= 0, port registers within 30 ps | setup +133.0 ps SS, hold +10.2 ps FF; functional port registers within -11.4 / +12.4 ps of their mean at SS and -14.9 / +14.7 ps at FF; in the shift mode, where every register is a port register, -12.8 / +19.9 ps at SS and -20.0 / +9.7 ps at FF | `make flat-timing`, `make port-skew` on P4 and T21 |
| scan shift 100 MHz | slack >= 0 | partition +5,076.3 ps, top +887.3 ps setup at SS (sign-off); chains flushed at both levels (`make scan-shift`, 4 of 4 on P4, 17 of 17 on T21) | S19, S20, 7370242 |
| scan enable and test mode in shift | 40% of 10 ns outside, slack >= 0 | `scan_en` to the last scan flip-flop +5,076.3 ps partition, +4,064.3 ps flat from the top's pin, `test_mode` to the link-buffer clock gates +4,754.5 ps (SS) | S19, `make flat-timing`, T21 |
| ring 50 MHz | slack >= 0 | passes in the top's sign-off slack items | S20 |
| uncertainty | 35 ps setup, 8 ps hold | in the SDC of both levels and modes | `constraints/` |
| I/O budgets | 530 / 530 / 470 / 590 ps, ring 40%, south edge 40% of the shift period | in the SDC, from the mean clock arrival; held by the sign-off sdc check | S19, S20 |
| outline, top | taller than wide, about 1.6:1, 56% | 332.8 x 530.0 um die, 1.60, fixed at RTL freeze; 56.8% placed | T21 |
| outline, partition | near square, 56% | 143.7 x 143.9 um die, 1.00, fixed at RTL freeze; 57.7% placed | P06, P4 |
| channels between partitions | 10 um or less | 8.6 to 8.7 um | P05, T21 |
| pin edges | west, east, north as specified | 0 pins off their edge at either level | P4, T21 |
| routing layers | partition M1-M5, top to M7, M8-M9 power | partition: 0 nets above M5 (sign-off) | S19 |
| SLVT share | at most 35% per level | 0.3% partition, 2.7% top (`make check-vt`) | P4, T21 |
| clock pin slew | 60 ps at TT (sign-off's ASAP7 bar) | 30.7 ps partition, 37.9 ps top (sign-off) | S19, S20 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.21% VDD, 0.21% VSS; top 1.47% VDD, 1.40% VSS (sign-off, with bench activity; levels added 1.68% and 1.60%); the layout's own solution 1.32% and 1.33% (`make check-ir`) | S19, S20 |
| power | reported | 41.4 mW partition; 223.8 mW top with its four partitions and eight memories (sign-off, typical corner, bench activity) | S19, S20 |
| die area | at most 20,700 um2 partition, 176,400 um2 top (outline at RTL freeze) | 20,686.8 um2 partition, 176,388.4 um2 top (both sign-off goals pass) | S19, S20 |
| hazard latency | at most 4 cycles | 4 | bench `latency` in S20 |
| write-back latency | at most 7 cycles | 6 | bench `latency` in S20 |
| member requests | at least 950 per 1000 cycles | 1000 | bench `workload` in S20 |
| member request and completion credit loops | n+3 edges | 3 edges with a receiver that returns each credit at once (n = 0); 96 member requests in 96 cycles with 5 credits and n = 2 | bench `backpressure` in S20 |
| start rate, groups of one or two members | an atomic every second cycle at the full ingress rate | 1000 ingress flits per 1000 cycles, no idle member request cycle between two-member atomics | bench `backpressure` in S20 |
| responses, burst | at least 3800 per 1000 cycles | 4000 | bench `burst` in S20 |
| responses, spread traffic | reported (design review, R17) | 3200, counted at the senders, from the first response sent to the last | bench `burst` in S20 |
| responses, interleaved tags | one per two cycles per partition | 506 per 1000 cycles | bench `burst` in S20 |
| macro orientation | pins face the logic they serve | both levels pass (own check) | `make check-floorplan`, P4 and T21 |
| withdrawn macro shape | referenced nowhere | no netlist instances it (`make check-withdrawn`) | 7370242 |
| cells | about 24,000 a partition, 18,000 top | 48,638 partition, 49,256 top (synthesis) | P02, T21 |

Macro timing rests on the kit's single typical view of each SRAM, so every figure that
involves a macro path is an estimate.

## Status

The RTL is that of commit `ec47fd6`; the outline of both levels is fixed in the flow at its
size at RTL freeze (commit `f0822f5`: partition die 143.7 x 143.9 um, top die 332.8 x 530.0
um).

Closed: the specification and its review table, three protocol models, the RTL of every
unit, the self-checking testbench (12 runs, all passing; line and branch coverage pass the
sign-off bar at both levels and are held in CI), constraints for both modes at both levels,
synthesis, scan, clock trees, routing and GDS at both levels (GDS streamed without dates, so a
rebuild gives the same bytes), the partition's whole sign-off (S19 on P4, SIGNOFF PASS,
[runs/partition_route.rst](runs/partition_route.rst)), the top's whole sign-off (S20 on T21,
SIGNOFF PASS, [runs/top_signoff.rst](runs/top_signoff.rst)), flat timing and the
port-register check across the hierarchy ([runs/flat_timing.rst](runs/flat_timing.rst)), the
scan shift simulation through all 4 partition chains and all 17 top chains, the project's
own checks on P4 and T21, the hand-off views of both levels (`make handoff`), and release 1.1
([runs/release.rst](runs/release.rst)).

Open:

- No clean `make signoff` of the current commit is on record. The clean run of `60d56a9`
  passed the partition (S19) and was stopped before the top's run; the top was then judged
  in the main build (S20), and the own checks ran there one by one
  ([runs/release.rst](runs/release.rst)).
- In the shift mode, where `scan_en` makes every register a port register, the flat port
  group keeps 10.1 ps (SS) and 9.9 ps (FF) to the 30 ps limit, so the aim of 10 ps to spare is
  missed by 0.1 ps at FF; the functional mode keeps 17.6 and 15.0 ps
  ([runs/flat_timing.rst](runs/flat_timing.rst)).
- T21 replaces T20 in the flow because it carries the mended RTL and its whole run passes, but
  it is not better everywhere. Against T20 its functional setup is higher at SS (+144.4 ps
  against +138.3) and lower at TT (+282.0 against +283.4) and FF (+347.9 against +359.9), its
  hold is lower at SS (+26.6 against +28.5) and higher at TT and FF, and it takes 5,417 hold
  buffers against 5,762. Against T14, the layout that the closure work compares with, its hold
  is 4.6 ps lower at SS (+26.6 against +31.2) and 0.1 ps lower at TT
  ([runs/top_signoff.rst](runs/top_signoff.rst)).
- No whole top run on T14 with the corrected limits is on record: S8 was cut off by a machine
  stop, and a second attempt on T14 rebuilt from S8's commit was stopped during its partition
  run to leave the machine to the first release run. T14's record is S6 (old limits) with its
  power and drop run.
- The top's registers see 446.3 ps of clock latency at SS and 32.7 ps of skew, and the
  top's own port registers spread over 23.8 ps of the 60 ps window at SS, since no step
  balances the gated trees after routing.
- Each response and ingress input still needs about two hold buffers: the 5% derates on both
  clock paths of a port come to about 27 ps at 272 ps of latency (FF), more than the port and
  its input buffer give, since the timer gives an input's reference register no reconvergence
  credit against the capturing one although both run through the same trunk and band root
  (19.4 ps of it on the shared part alone on T19's worst input, [runs/top_signoff.rst](runs/top_signoff.rst)).
- Of the nine mutants that S5 and S6 left alive, four are caught by new tests and five are
  not: four look equivalent or unreachable, one is not proved either way
  ([runs/mutants.rst](runs/mutants.rst)). S19 and S20 caught 28 of 30 and 19 of 20 in the
  partition, 96.7% and 95.0% at the top. A one-line fault outside those draws, the top's
  completion arbiter dropping bit 15 of a partition's context, passed every run at `9010f80`
  because the bench's contexts never set bit 15; the `malformed` run now carries every
  context bit at one and at zero through all six completion sources and fails with it. No
  whole run has drawn mutants from this bench yet.
- The top's whole run S20 reached 55.1 GB in the command's process tree, resident and
  swapped (47.2 GB resident), 13 minutes in, during its equivalence proofs; S15 had reached
  49.4 GB. `make signoff` runs both levels at four jobs, one after the other; that it completes
  on a 48 GB machine without swap is not shown, and S20's peak makes it unlikely: this machine
  has 47 GB and 24 GB of swap.
- Cell counts are 2.0 times (partition) and 2.7 times (top) the plan's estimate ([runs/sizing.rst](runs/sizing.rst)).
- The spread-traffic case of the design review (R17) stays open with the figure above
  ([doc/design_review.rst](doc/design_review.rst)).

## Use

`make test` is the test command. It runs what CI runs: the sign-off command's lock, design,
bench, mutant and coverage checks on both levels, synthesis and placement of the partition, equivalence
of its placed netlist with the RTL, the early sign-off check on both levels, and the project's
floorplan and macro checks, each seen to fail once on a planted fault. The steps run in two lanes
side by side (the top's quick checks in one, the partition's layout, early and own checks and
then its quick checks in the other), and the summary lists every step with its time. From a
fresh clone with an empty HOME at 7bb2809, alone on the machine, `.ci/run` passed 11 of 11
steps in 17 minutes: the top's quick checks took 17.1 minutes, most of it the mutant proofs
(at 7370242, 15.3 minutes; at 529244b, 14.6 minutes; at b0e7790, 14.7 minutes; at a291bb6,
15.3 minutes; at 7f2db46, 15.6 minutes). The commits after 7bb2809 change documents only. The testbench used to compile in 18 minutes, once in each lane;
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
| `make signoff` | both levels to GDS, the sign-off command on each at four jobs, then the project's own checks and the hand-off (release 1.1: 3 h 0 min from a fresh clone, at most 44.9 GB); `SIGNOFF_FLAGS=--record` writes each level's figures to `runs/signoff.csv` |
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
