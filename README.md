# foremast-gmf

foremast-gmf is the activation feeder of one 128x128 FP8 weight-stationary
systolic array for grouped-expert matrix multiplication. It takes token rows
from the dispatch network into eight SRAM bank partitions, loads the
expert-sorted index list, and streams 1024-bit row slices to the array in
32-row tiles, one per cycle, with a weight-switch descriptor ahead of each
change of expert. It is built in ASAP7 at 1.4 GHz as a top level
(`foremast_gmf`, the spine) and one hardened partition (`gmf_bank`, ten
SRAMs) placed eight times.

![foremast_gmf routed: eight gmf_bank partitions (R0 east, MY west) beside the spine, SRAMs blue, standard cells orange](runs/foremast_gmf.png) ![gmf_bank routed: logic strip at the spine edge, check and data SRAM columns](runs/gmf_bank.png)

## Releases

A tag does not reach a fresh checkout of the main branch, so this table
names each release by its commit. Each release's `make signoff` ran on a
clean checkout of its commit; from release 1.0.1 on it ran with
`SIGNOFF_RELEASE=1`, so that each level's sign-off run in it is the
`signoff run --release` run of that level. The record runs are
`signoff run --record` at each level on the same layouts, each with its
own out folder; `runs/signoff.csv` holds their figures.

| Release | Commit | `make signoff` run | `gmf_bank` | `foremast_gmf` | `--release`, `gmf_bank` | `--release`, `foremast_gmf` | Project checks | Record runs | Signed off |
|---|---|---|---|---|---|---|---|---|---|
| 1.0 | 7dd8411 (tag `v1.0`) | closure-2 | SIGNOFF PASS | SIGNOFF OPEN (4 V0.M1.AUX.3 markers) | SIGNOFF PASS (release-1) | SIGNOFF FAIL (release-1, the same markers) | budget check FAIL, the rest pass | none | no |
| 1.0.1 | c591607 | rel9 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS (rel9) | SIGNOFF PASS (rel9) | all pass | record-9-bank, record-9-top (SIGNOFF PASS) | yes |
| 1.1 | 1fac405 | rel10 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS (rel10) | SIGNOFF PASS (rel10) | all pass | record-10-bank, record-10-top (SIGNOFF PASS, on the build of 07dc6c1, whose layouts equal 1fac405's) | yes |

Release 1.0.1 has the layouts of runs rel6 and rel7 byte for byte.
Release 1.1 takes area and power back from it (`runs/recovery.rst`):
the hold buffers at their cause at both levels and the partition at its
62% utilisation. The records are in `runs/closure.rst` (1.0.1) and
`runs/recovery.rst` (1.1). A run of `.ci/run` on a clean checkout of
commit 1fac405 with an empty HOME passed 13 of 13 steps in 16 minutes.
The commits after 1fac405 change only documents, records and the layout
pictures. `signoff lock` passes: the limits and the bench equal their
locked copies (7 files).

Weak points that pass but are recorded:

- The top's setup margin at SS is +8.7 ps in sign-off (release 1.1),
  against an aim of 10 ps that the partition (+40.3 ps) and flat timing
  (+20.8 ps) reach. The derate on the uncommon clock paths of the
  input budgets limits it (`runs/recovery.rst`).
- The partition's hold margin at FF is +8.1 ps in sign-off (1.0.1:
  +11.9 ps), and flat hold at FF is +4.9 ps (rel10; 1.0.1: +0.4 ps), at
  `dsp_data[150]` into `u_ingress.in_data[150]`, 0.1 ps under the 5 ps aim.
- Each partition keeps 200 hold buffers at its SRAM inputs for their
  50 ps hold: the tree builder balances the SRAMs' branch against the
  registers, and five trials to clock it earlier did not (review row R33).
- The partition's power by its own workload rose by 0.4 mW (109.24 mW),
  most of it in its clock tree after the narrower outline.
- Three mutants survive the top's bench: each needs a write held at a
  partition's bank head, which the spine never lets a write meet, and
  the partition's own bench catches them (30 of 30).

**RTL freeze.** The RTL is frozen at commit 37f75a3. A later RTL change
must give its reason from a report, a review item or a failing test. The
sizing parameter `NUM_BANKS` elaborates only at 8 in this release. The
outlines are:

| Level | Outline | Die area | Limit |
|---|---|---|---|
| `gmf_bank` | 137.808 x 172.8 um | 23,813 um2 | 24,560 um2 |
| `foremast_gmf` | 442.8 x 708.48 um (1.60:1) | 313,715 um2 | 313,715 um2 |

The partition was narrowed from 142.128 um to 139.536 um when its
derived port budgets took 1,700 cells out of it (`runs/closure.rst`),
and to 137.808 um in release 1.1 once the hold buffers that the routed
layout did not need were taken out (`runs/recovery.rst`).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, data beats per cycle | at least 0.9 | 1.00 (workload run, full tiles, 6 panels); sign-off's goal check passes | rel10, 1fac405 |
| Main clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +40.3 ps setup at SS, +8.1 ps hold at FF; top +8.7 ps setup at SS, +7.6 ps hold at FF (sign-off, with the release bars) | rel10, 1fac405 |
| Flat timing, both levels with each copy's parasitics | no negative slack | func SS setup +20.8 ps, hold +14.5 ps; func FF hold +4.9 ps; shift SS setup +407.7 ps; shift FF hold +7.6 ps, every register clocked | rel10, 1fac405 |
| Partition port budgets delivered by the top | every group | all 72 groups in both modes at SS and FF | rel10, 1fac405 |
| Insertion delay, both levels | at most 650 ps | 477 to 556 ps at partition flops and SRAMs, 536 to 597 ps at spine flops; partition share 161 to 230 ps (250), top to partition pins 312 to 332 ps (360) | rel10, 1fac405 |
| Partition utilisation | 62% | 61.8% routed (own check, fill and decap left out), 137.808 um wide; 61.1% at 139.536 um in 1.0.1 | rel10, 1fac405 |
| Channels between partitions | at most 10 um | 4.99 um (routed) | rel10, 1fac405 |
| Block aspect | about 1.6:1, taller than wide | 442.8 x 708.5 um, 1.60 | rel10, 1fac405 |
| Layers | partition M1-M6, spine to M7, M8 and M9 supply only | 0 signal nets above M6 in the partition and above M7 at the top (own check, routed); sign-off's routing check passes at both levels | rel10, 1fac405 |
| SLVT share | at most 32% per level | partition 8.8%, top 14.4% | rel10, 1fac405 |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.31% on VSS, 0.34% on VDD (with every SRAM busy, 109.2 mW); top 1.77% on VSS, 0.98% on VDD | record-10-bank, record-10-top (layouts of 1fac405) |
| Every bank's read at the array port | 9 cycles after issue | 9 cycles, all eight banks, flat routed netlist | rel10, 1fac405 |
| Scan shift | every chain | all 41 chains shift with their traced length, flat routed netlist | rel10, 1fac405 |
| Four-state reset | no unknown control output | none, RTL and flat routed netlist | rel10, 1fac405 |
| Equivalence with the RTL | both final netlists | proved at both levels by sign-off's equiv check | rel10, 1fac405 |
| Coverage, 90% of lines and branches | both levels, each by its design bench | partition 100% lines, 100% branches (its own bench); top 99.8% lines, 98.6% branches | rel10, 1fac405 |
| Mutants | 85% | partition 30 of 30, control 20 of 20; top 28 of 30, control 19 of 20 | rel10, 1fac405 |
| DRC | no marker | none judged at either level: partition in 51 of its 252 windows, top in 639 of its 3,195 (sign-off's sample) | rel10, 1fac405 |

Cell counts came out well below the plan's estimates: 8,890 cells per
partition and 35,681 in the spine at synthesis, about 107,000 in all
against the statement of work's 280,000, with `NUM_BANKS` already at its
largest value of 8. No logic was added to reach a size.

## Using the repository

You need the `signoff` command, which is the project's sign-off, and the
tools named in `tools/README.rst` (synthesis, place and route, simulation,
equivalence), with OpenROAD, Yosys, Verilator and KLayout for the rest.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's bench, coverage and mutant checks at both levels, the flow of both levels to GDS, equivalence of both final netlists with the RTL and its selftest, the floorplan checks on the routed layouts with their selftest, and the early sign-off |
| `make gds-gmf_bank views-gmf_bank` | The partition from RTL to GDS and its views for the top |
| `make gds-foremast_gmf` | The top from RTL to the merged GDS |
| `make equiv` | Equivalence of each level's final netlist with its RTL |
| `make checks CHECKS_STAGE=6_final` | The project's own checks on the routed layouts: SLVT share, insertion delay across both levels, flat timing in both modes at SS and FF, the partition budgets that the top delivers, scan shift through all 41 chains, four-state reset and the latency of every bank |
| `make pin-order-LEVEL`, `make pin-order-release` | A level's pin order from its layout, and the release's copies in `doc/pins/` |
| `make checks-selftest` | Each of those checks seen to fail on a damaged input |
| `signoff run signoff/LEVEL.toml` | A whole sign-off of one level |
| `make signoff`, `make handoff` | Both levels from RTL through their whole sign-off runs and the checks above to the hand-off views in `build/handoff/`, with a verdict for each; `SIGNOFF_RELEASE=1` runs both levels with the release bars. `make handoff` writes the views alone. |
| `make census-LEVEL` | The level's hold buffers by the class of endpoint that they hold, with their area, power share and the clock arrival difference behind each class |

Stages rerun when the content of their inputs changes. Build output goes
to `build/`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, register map, resets
- `doc/units.rst`: modules and the signals between them
- `doc/integration.rst`: placement, clocks, resets, power, port budgets and the hand-off views
- `doc/pins/`: the pin order of each level, written by `scripts/pin_order.tcl`
- `doc/design_review.rst`: the review table
- `runs/index.rst`: the runs and their records
