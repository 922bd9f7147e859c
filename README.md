# foremast-gmf

foremast-gmf is the activation feeder of one 128x128 FP8 weight-stationary
systolic array for grouped-expert matrix multiplication. It takes token rows
from the dispatch network into eight SRAM bank partitions, loads the
expert-sorted index list, and streams 1024-bit row slices to the array in
32-row tiles, one per cycle, with a weight-switch descriptor ahead of each
change of expert. It is built in ASAP7 at 1.4 GHz as a top level
(`foremast_gmf`, the spine) and one hardened partition (`gmf_bank`, ten
SRAMs) placed eight times. A four-bank derivative, `foremast_gmf_n4`, is
built from the same RTL, bench and scripts with `make
PRODUCT=foremast_gmf_n4` (see Four-bank derivative below).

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
| 1.2 | eed84c0 | rel12 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS (rel12) | SIGNOFF PASS (rel12) | all pass | record-12-bank (SIGNOFF PASS), record-12-top (placement, routing, power, slack, size, constrained and exceptions; its routing check was killed for memory, see `runs/index.rst`) | yes |
| 1.3 (metal-only change of 1.2) | 6c69282 | rel13 | SIGNOFF PASS, 29 checks (release 1.2's layout) | release 1.2's top SIGNOFF PASS, 30 checks; the ECO's top `foremast_gmf_eco` SIGNOFF PASS, 32 checks | SIGNOFF PASS (rel13) | SIGNOFF PASS (rel13), both the base and the ECO's top | all pass, on release 1.2's layouts and on the patched top | eco-signoff-2 (the ECO level's figures, on a build whose ECO layout equals rel13's byte for byte); rel13's record checks compare with them | yes |
| 2.0 (four-bank derivative `foremast_gmf_n4`) | 616442a | rel20 | `gmf_bank_n4` SIGNOFF PASS, 28 checks | `foremast_gmf_n4` SIGNOFF PASS, 30 checks | SIGNOFF PASS (rel20) | SIGNOFF PASS (rel20) | budget check FAIL (1 of 36 groups at func SS, listed), the rest pass | n4p-record-bank, n4p-record-top (SIGNOFF PASS, on a build whose layouts equal rel20's byte for byte); rel20's record checks compare with them | no |

Release 1.2 adds spare cell groups to both levels (`runs/spares.rst`),
and release 1.3 makes one functional change in metal alone on release
1.2's top with them (`runs/eco.rst`): an `ECC_INJECT` write on the edge
that accepts a beat while another mode is pending is kept, and the ID's
version field reads 2 (`doc/interface.rst`, Revisions). Release 1.3's
change is a patch in `eco/` on a copy of the RTL and bench, and its
layout comes from an ECO stage on release 1.2's database, so the tree
still builds and signs off release 1.2.

How each release and its hand-off views are built: on a clean checkout
of the release's commit, `make signoff SIGNOFF_RELEASE=1` builds both
levels from RTL, signs them off, runs the project's checks, makes the
ECO of release 1.3 on the top (after holding the rebuilt layouts to
`runs/release_1.2.sha256`), signs off the ECO's level
`foremast_gmf_eco` and runs the checks on the patched top, and writes
the hand-off views into `build/handoff/` (`doc/integration.rst`; for
release 1.3 the top's views are the ECO's). Run rel13 did so on commit
6c69282 in 2 h 42 min: every level SIGNOFF PASS with the release bars,
every project check passing. `make release-digests RELEASE=1.3` wrote
`runs/release_1.3.sha256` from that build: the partition's digests equal
release 1.2's, and the ECO's final DEF, netlist and GDS equal those of
the working build that eco-signoff-2 signed off. The commits after
6c69282 change the equivalence check's settings, the pending list, the
records, the digest target, the checks on the patched top (the budget
check joins them, run eco-budgets-1), the stage scripts' shared reading of a
routed layout and the ECO's bench (19 more meeting cases, run
eco-bench-2), and no layout changes with them. A run of `.ci/run` on a
clean checkout of commit 0bb9b54 with an empty HOME passed 19 of 19 steps
in 25 minutes, the equivalence of the ECO's netlist with the patched RTL
among them, and its clean build equals both `runs/release_1.2.sha256`
and `runs/release_1.3.sha256`. The repair and spare stages
read and extract their routed layout through one procedure; a clean
build with it (run fold-1) equals both releases' digests. `duplicates
--change --base 1c0f933` still pairs those stages' lists of sourced files
and their common order of steps (free the rows, repair, close the rows,
route), which were left as they are.

Release 1.0.1 has the layouts of runs rel6 and rel7 byte for byte.
Release 1.1 takes area and power back from it (`runs/recovery.rst`):
the hold buffers at their cause at both levels and the partition at its
62% utilisation. The records are in `runs/closure.rst` (1.0.1) and
`runs/recovery.rst` (1.1). A run of `.ci/run` on a clean checkout of
commit 1fac405 with an empty HOME passed 13 of 13 steps in 16 minutes.
`signoff lock` passes: the limits and the bench equal their locked
copies (8 files).

Weak points that pass but are recorded:

- The top's setup margin at SS is +7.6 ps in sign-off on release 1.3's
  patched top and +8.9 ps on release 1.2's (rel13; 1.1: +8.7 ps),
  against an aim of 10 ps that the partition (+40.3 ps) and flat timing
  (+20.6 ps) reach. The derate on the uncommon clock paths of the input
  budgets limits it (`runs/recovery.rst`). The ECO's 1.3 ps come from
  the port budgets' reference register, which the ECO's extraction moved
  to a register 1.4 ps later (`runs/eco.rst`, Sign-off).
- The partition's hold margin at FF is +8.7 ps in sign-off (release 1.2
  and 1.3; 1.0.1: +11.9 ps), and flat hold at FF is +5.9 ps on the
  patched top and +5.8 ps on release 1.2's (rel13; 1.1: +4.9 ps).
- The equivalence checker proves the ECO's netlist equal to the patched
  RTL only once the taken spare flop bears the new register's name in
  the compared copy, since it pairs registers by name (`tools/README.rst`,
  runs eqx-1 to eqx-3).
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
sizing parameter `NUM_BANKS` elaborates at 8 and at 4 (the derivative);
elaborated for eight banks the RTL gives release 1.2's netlists byte for
byte. The eight-bank outlines are:

| Level | Outline | Die area | Limit |
|---|---|---|---|
| `gmf_bank` | 137.808 x 172.8 um | 23,813 um2 | 24,560 um2 |
| `foremast_gmf` | 442.8 x 708.48 um (1.60:1) | 313,715 um2 | 313,715 um2 |

The partition was narrowed from 142.128 um to 139.536 um when its
derived port budgets took 1,700 cells out of it (`runs/closure.rst`),
and to 137.808 um in release 1.1 once the hold buffers that the routed
layout did not need were taken out (`runs/recovery.rst`).

## Four-bank derivative

`foremast_gmf_n4` holds the same 512-token panel in four partitions
`gmf_bank_n4` of 1,024 rows (four SRAM sets, twenty SRAMs each), two on
each side of the spine, and carries revision 2 of the register file (ID
0x474D0204). It is a product of its own beside the eight-bank block, for
a slice that can give up sustained throughput (the statement of work
accepts 0.75 slices a cycle at four banks) for about a third fewer cells.
The same RTL, elaborated with the define `GMF_N4`, gives it, and the same
bench, model and scripts build and check it; the eight-bank block still
rebuilds releases 1.2 and 1.3 byte for byte. `doc/plan.rst` (Four-bank
derivative) derives its floorplan and budgets, `doc/interface.rst` lists
what differs at its ports and registers, and `runs/derivative.rst`
records its runs.

![foremast_gmf_n4 routed: four gmf_bank_n4 partitions (R0 east, MY west) beside the spine](runs/foremast_gmf_n4.png)

Build it with `PRODUCT=foremast_gmf_n4` on any target:
`make signoff PRODUCT=foremast_gmf_n4 SIGNOFF_RELEASE=1` builds both of
its levels from RTL, signs them off with the release bars, runs the
project's checks on them and writes their hand-off views (GDS, LEF,
Liberty, netlist, SPEF, SDC, pin order and port budgets) into
`build/handoff/gmf_bank_n4` and `build/handoff/foremast_gmf_n4`.

Release 2.0 is not signed off yet. Its run rel20, `make signoff
PRODUCT=foremast_gmf_n4 SIGNOFF_RELEASE=1` on a clean checkout of commit
616442a (59 minutes), gave SIGNOFF PASS at both levels with the release
bars and their record checks, wrote the hand-off views and
`runs/release_2.0.sha256`, and passed every project check but one: the
top delivers the request group of `g_bank[0]` at 449.0 ps against the
partition's 415 ps budget at func SS (`signoff/pending`). The budget came
from an earlier top's delivery (385 ps, run n4-top-2), and the rebuilt
top's tree reaches that copy later. A trial with those two budgets taken
from rel20's top (run fix-1) delivered them but then missed the response
minimum of another copy by 8 ps, because each rebuild of the partition
moves the top's tree by tens of picoseconds. The top's clock arrival at
the partition pins must be held to a target before the budgets are
derived again (`runs/derivative.rst`).

A run of `.ci/run` on a clean checkout of commit 6486012 with an empty
HOME passed 30 of 30 steps in about 41 minutes (the derivative's steps
among them). Its clean build equals `runs/release_1.2.sha256` and
`runs/release_1.3.sha256`, and the derivative's final DEF and netlists
equal those of `runs/release_2.0.sha256` (CI draws no GDS of the
derivative). The commits after 616442a change CI's derivative steps, the
form of the route-knot procedure (the same nets in the same order) and
the netlist testbenches' default sizes, and add records; no layout
changes with them.

| Target (four-bank derivative) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, slices per cycle | at least 0.75 | 1.00 (workload run); sign-off's goal check passes | rel20, 616442a |
| Main clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +30.0 ps setup at SS, +6.2 ps hold at FF; top +5.2 ps, +3.9 ps (sign-off, with the release bars) | rel20, 616442a |
| Flat timing, both levels with each copy's parasitics | no negative slack | func SS setup +7.7 ps, hold +14.2 ps; func FF hold +3.9 ps; shift SS setup +544.4 ps; shift FF hold +3.9 ps | rel20, 616442a |
| Partition port budgets delivered by the top | every group | 35 of 36 groups at func SS (request of `g_bank[0]`: 449.0 ps against 415 ps, listed), all 36 at func FF and in shift at SS and FF | rel20, 616442a |
| Insertion delay, both levels | at most 650 ps | 486.5 to 522.0 ps at partition flops and SRAMs, 492.2 to 537.7 ps at spine flops; partition share 194.8 to 226.8 ps (260), top to partition pins 291.5 to 295.5 ps (365) | rel20, 616442a |
| Partition utilisation | 62% (at most 62.0%, above 61.7%) | 61.9% routed with the spare cells, 130.032 um wide | rel20, 616442a |
| Channels between partitions | at most 10 um | 4.99 um | rel20, 616442a |
| Block aspect | about 1.6:1, taller than wide | 436.752 x 698.49 um, 1.60 | rel20, 616442a |
| Layers | partition M1-M6, spine to M7, M8 and M9 supply only | floorplan check and sign-off's routing check pass at both levels | rel20, 616442a |
| SLVT share | at most 32% per level | partition 19.2%, top 6.6% | rel20, 616442a |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.38% on VDD, 0.33% on VSS; top 1.11% on VDD, 1.56% on VSS | rel20, 616442a |
| Every bank's read at the array port | 9 cycles after issue | 9 cycles, all four banks, flat routed netlist | rel20, 616442a |
| Scan shift | every chain | all 25 chains shift with their traced length, flat routed netlist | rel20, 616442a |
| Four-state reset | no unknown control output | none, RTL and flat routed netlist | rel20, 616442a |
| Equivalence with the RTL | every final netlist | sign-off's equiv and rtl checks pass at both levels; the equivalence checker proves both final netlists (CI step `equiv_foremast_gmf_n4`) | rel20, 616442a; CI of 6486012 |
| Coverage, 90% of lines and branches | both levels, each by its own bench | partition 100% lines, 100% branches; top 99.8% lines, 98.6% branches | rel20, 616442a |
| Mutants | 85% | partition 30 of 30, control 20 of 20; top 29 of 30, control 19 of 20 | rel20, 616442a |
| DRC | no judged marker | none at either level (258 rules) | rel20, 616442a |
| Spare cells | as in release 1.2 | partition 148 (1.0%), top 594 (1.2%) | rel20, 616442a |

Weak points of the derivative that pass but are recorded: the top's
setup margin at SS is +5.2 ps and its hold at FF +3.9 ps in sign-off,
and flat hold at FF +3.9 ps, all thinner than the eight-bank block's; the
top's insertion to the partition pins moved between 256 and 358 ps from
build to build (runs n4-top-1 to n4-top-3, n4p-top-2), because the tree
balances the spine to the partitions' mean arrival; the four-set
partition's SRAM inputs need 12 ps more hold in the flow than sign-off's
extraction shows it; CI now takes about 45 minutes with the derivative,
over its 30-minute aim; the derivative's top pin order is not kept in
`doc/pins/`; and two top mutants survive (a clock gate's test enable and
`head_free` stuck at 1, which the partition's bench catches).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, data beats per cycle | at least 0.9 | 1.00 (workload run, full tiles, 6 panels); sign-off's goal check passes | rel13, 6c69282 |
| Main clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +40.3 ps setup at SS, +8.7 ps hold at FF; release 1.3's patched top +7.6 ps setup at SS, +7.6 ps hold at FF; release 1.2's top +8.9 ps, +7.6 ps (sign-off, with the release bars) | rel13, 6c69282 |
| Flat timing, both levels with each copy's parasitics | no negative slack | patched top: func SS setup +20.6 ps, hold +14.6 ps; func FF hold +5.9 ps; shift SS setup +407.8 ps; shift FF hold +7.6 ps, every register clocked; release 1.2's top: func SS +21.9 / +14.6 ps, FF hold +5.8 ps, shift as above | rel13, 6c69282 |
| Partition port budgets delivered by the top | every group | all 72 groups in both modes at SS and FF, on release 1.2's top (rel13) and on the patched top (run eco-budgets-1, which rel13's `make signoff` did not yet include) | rel13, 6c69282 |
| Insertion delay, both levels | at most 650 ps | 477 to 556 ps at partition flops and SRAMs, 536 to 597 ps at spine flops; partition share 161 to 230 ps (250), top to partition pins 312 to 332 ps (360); the same on the patched top | rel13, 6c69282 |
| Partition utilisation | 62% (at most 62.0%, above 61.7%) | 61.8% routed with the spare cells (own check, fill and decap left out), 137.808 um wide | rel13, 6c69282 |
| Channels between partitions | at most 10 um | 4.99 um (routed) | rel13, 6c69282 |
| Block aspect | about 1.6:1, taller than wide | 442.8 x 708.5 um, 1.60 | rel13, 6c69282 |
| Layers | partition M1-M6, spine to M7, M8 and M9 supply only | 0 signal nets above M6 in the partition and above M7 at the top (own check, routed, release 1.2's layouts); sign-off's routing check passes at all three levels, and its frozen check finds V7 to M9 unchanged on the patched top | rel13, 6c69282 |
| SLVT share | at most 32% per level | partition 8.6%, top 14.3% | rel13, 6c69282 |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.31% on VSS, 0.34% on VDD (with every SRAM busy, 109.3 mW); top 1.77% on VSS, 0.98% on VDD, the same on the patched top | rel13, 6c69282 |
| Every bank's read at the array port | 9 cycles after issue | 9 cycles, all eight banks, flat routed netlist, both tops | rel13, 6c69282 |
| Scan shift | every chain | all 41 chains shift with their traced length, flat routed netlist, both tops | rel13, 6c69282 |
| Four-state reset | no unknown control output | none, RTL and flat routed netlist, both tops | rel13, 6c69282 |
| Equivalence with the RTL | every final netlist | proved at all three levels by sign-off's equiv check, the ECO's netlist against the patched RTL's synthesis; the equivalence checker proves all three final netlists against their RTL (the ECO's with its taken spare flop renamed in the compared copy, run eqx-2 on 99bfebc) | rel13, 6c69282 |
| Coverage, 90% of lines and branches | both levels, each by its design bench | partition 100% lines, 100% branches (its own bench); top 99.8% lines, 98.6% branches, on the patched RTL and bench too | rel13, 6c69282 |
| Mutants | 85% | partition 30 of 30, control 20 of 20; top 28 of 30, control 19 of 20; ECO level 28 of 30, control 19 of 20 | rel13, 6c69282 |
| DRC | no marker | none at any of the three levels (258 rules of the deck, sign-off's drc check) | rel13, 6c69282 |
| Spare cells | about 1 to 2% of each level's cells, every served register within reach | partition 170 (1.4%), every register within 92.9 um; top 572 (1.0%), every control-unit register within 80.4 um (reach 100 um); 567 left at the top after release 1.3 | rel13, 6c69282 |
| Metal-only change | cells, places, base layers and clock tree unchanged; only the patch's nets rerouted | 5 spare cells, 14 nets rerouted (goal 14), placement, pins, clock tree, V7 to M9 and base layers unchanged (sign-off's frozen check) | rel13, 6c69282 |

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
| `make ci` | The test command: sign-off's bench, coverage and mutant checks at each level (the ECO's on the patched copy), the flow of both levels and the ECO to GDS, equivalence of the final netlists with the RTL and its selftest, the floorplan checks on the routed layouts with their selftest, and the early sign-off; then the same for the derivative's two levels, built to their final layouts |
| `make gds-gmf_bank views-gmf_bank` | The partition from RTL to GDS and its views for the top |
| `make gds-foremast_gmf` | The top from RTL to the merged GDS |
| `make equiv` | Equivalence of each level's final netlist with its RTL |
| `make checks CHECKS_STAGE=6_final` | The project's own checks on the routed layouts: SLVT share, insertion delay across both levels, flat timing in both modes at SS and FF, the partition budgets that the top delivers, scan shift through all 41 chains, four-state reset and the latency of every bank |
| `make pin-order-LEVEL`, `make pin-order-release` | A level's pin order from its layout, and the release's copies in `doc/pins/` |
| `make checks-selftest` | Each of those checks seen to fail on a damaged input |
| `signoff run signoff/LEVEL.toml` | A whole sign-off of one level |
| `make signoff`, `make handoff` | Both levels from RTL through their whole sign-off runs and the checks above, then the ECO of release 1.3 on the top, its sign-off run and the checks on the patched layout, and the hand-off views in `build/handoff/`, with a verdict for each; `SIGNOFF_RELEASE=1` runs every level with the release bars, and `SIGNOFF_RECORD=1` (not with it) has each level's run write `runs/signoff.csv`. `make handoff` writes the views alone. |
| `make eco-source synth-foremast_gmf_eco gds-foremast_gmf_eco` | Release 1.3: the patched copy of the RTL and bench, its reference netlist, and the change made in metal on release 1.2's top, checked first against `runs/release_1.2.sha256` (`make eco-check-base`) |
| `make release-digests RELEASE=1.2` or `RELEASE=1.3` | A release's digests from the current build: 1.2 both levels, 1.3 the partition (held to 1.2's) and the ECO's top |
| `make PRODUCT=foremast_gmf_n4 TARGET` | Any target above for the four-bank derivative, whose levels are `gmf_bank_n4` and `foremast_gmf_n4` (for example `make PRODUCT=foremast_gmf_n4 signoff SIGNOFF_RELEASE=1`); it has no ECO level |
| `make release-digests PRODUCT=foremast_gmf_n4 RELEASE=2.0` | Release 2.0's digests of both derivative levels' final DEF, netlist and GDS |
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
- `runs/index.rst`: the runs and their records, `runs/spares.rst` (release 1.2), `runs/eco.rst` (release 1.3), `runs/bench_banks.rst` and `runs/derivative.rst` (release 2.0)
- `eco/`: release 1.3's change, as patches of the RTL and the bench
