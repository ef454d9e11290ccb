# Opotiki-AMU

Opotiki-AMU is the atomic multicast unit of a GPU scale-up switch. It takes a multicast
atomic (min, max or first arrival, each with fetch) from the ingress crossbar, serializes it
against atomics in flight to the same 64-byte line, sends one unicast request to each member
of its group, combines the values that the members return, and answers with one 256-bit
completion. It is built in ASAP7 for 850 MHz as a top level (`amu`) and four copies of one
hardened collection partition (`amu_collect`), with 28 SRAM macros.

<img src="runs/amu_place.png" alt="Placed top level: the north band with the hazard and group table macros, the four partitions below" width="260">

The design is **not signed off**. Both levels are synthesized, placed and proved equivalent
to the RTL; clock trees, routing and the whole sign-off runs are the open work (see Status).

## Targets

Figures come from the runs in [runs/runs.rst](runs/runs.rst) and the testbench runs at the
commit named. "Not yet" marks a target that no run has measured.

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with OCV | 850 MHz (1176 ps), slack >= 0 | +61.1 ps partition, +34.4 ps top, placed with ideal clocks | P06, P05 at 86e36e8 |
| hold at SS and FF | slack >= 0 | not yet (ideal clocks only) | |
| ring 50 MHz, scan shift 100 MHz | slack >= 0 | shift mode placed: +5.5 ns partition, +538 ps top | P06, P05 |
| uncertainty | 35 ps setup, 8 ps hold | in the SDC of both levels and modes | `constraints/` |
| I/O budgets | 530 / 530 / 470 / 590 ps, ring 40% | in the SDC, from the mean clock arrival | `constraints/` |
| outline, top | taller than wide, about 1.6:1, 56% | 332.8 x 530.0 um die, 1.60, 56.6% placed | P05 |
| outline, partition | near square, 56% | 143.7 x 143.9 um die, 1.00, 57.7% placed | P06 |
| channels between partitions | 10 um or less | 8.6 to 8.7 um | P05 |
| pin edges | west, east, north as specified | 0 pins off their edge at either level | P05, P06 |
| routing layers | partition M1-M5, top to M7, M8-M9 power | set in the flow; not yet routed | |
| SLVT share | at most 35% per level | 2.6% partition, 3.3% top, placed | P06, P05 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | not yet | |
| hazard latency | at most 4 cycles | 4 | bench `latency` at f0822f5 |
| write-back latency | at most 7 cycles | 6 | bench `latency` at f0822f5 |
| member requests | at least 950 per 1000 cycles | 1000 | bench `workload` at f0822f5 |
| responses, burst | at least 3800 per 1000 cycles | 4000 | bench `burst` at f0822f5 |
| responses, spread traffic | reported (second review, case 6) | 3200 | bench `burst` at f0822f5 |
| withdrawn macro shape | referenced nowhere | no netlist instances it (`make check-withdrawn`) | 86e36e8 |
| cells | about 24,000 a partition, 18,000 top | 48,638 partition, 47,667 top (synthesis) | P02, P05 |

## Status

Closed: the specification and its review table, three protocol models, the RTL of every
unit, the self-checking testbench (11 runs, all passing), constraints for both modes at both
levels, synthesis, floorplan, power grid, scan insertion and placement at both levels with
positive slack, and equivalence of the placed netlists with the RTL.

Open, each listed in `signoff/pending` or in the run records:

- Clock trees, routing, GDS, the partition's timing views from routed data, and the whole
  sign-off run at each level.
- Mutant detection is below the bar at the partition (21 of 30 in the first draw).
- Cell counts are 2.0 times (partition) and 2.6 times (top) the plan's estimate ([runs/sizing.rst](runs/sizing.rst)).
- The spread-traffic case of the second review stays open with the figure above
  ([doc/design_review.rst](doc/design_review.rst)).
- Coverage is not yet held in CI (it starts at RTL freeze).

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
| `make eqcheck LEVEL=amu_collect` | equivalence of the placed netlist with the RTL |
| `make early LEVEL=amu` | the sign-off command's early check on that level |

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
