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

**Status: not signed off.** The partition `gmf_bank` is signed off: its
whole sign-off on a clean checkout of commit c67a386 gave SIGNOFF PASS
(run bank-signoff-3), and so did its release run at that commit. The top
`foremast_gmf` is not: its whole sign-off on a clean checkout of commit
87e4a2e (run top-signoff-5) ended SIGNOFF FAIL on one setup path of
-3.0 ps at SS and on 2.51% of VSS drop against 2.5%, with three
V0.M1.AUX.3 markers of the DRC deck open and 26 checks passed, the
partition's run among them. The slack and drop items were listed in
`signoff/pending` after that run, with the DRC rule, each with its figure
and cause. Of the project's
own checks on those layouts (run top-checks-2), flat timing misses hold
at FF by 0.9 ps and the partition budget check fails on two maxima and in
shift mode; the others pass. `make signoff` on a clean checkout of commit a951284 (run
closure-1) passed 10 of its 14 steps. The records are in
`runs/closure.rst`. A run of `.ci/run` on a clean checkout of commit
c97b2f5 with an empty HOME passed 13 of 13 steps in about 24 minutes and
rebuilt both layouts to the same DEF, byte for byte, as the sign-off
runs read (partition 16ef02c8, top 85857df3).

**RTL freeze.** The RTL is frozen at commit 37f75a3. A later RTL change
must give its reason from a report, a review item or a failing test. The
sizing parameter `NUM_BANKS` elaborates only at 8 in this release. The
outlines are:

| Level | Outline | Die area | Limit |
|---|---|---|---|
| `gmf_bank` | 139.536 x 172.8 um | 24,112 um2 | 24,560 um2 |
| `foremast_gmf` | 442.8 x 708.48 um (1.60:1) | 313,715 um2 | 313,715 um2 |

The partition was narrowed from 142.128 um when its derived port budgets
took 1,700 cells out of it (`runs/closure.rst`).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, data beats per cycle | at least 0.9 | 1.00 (workload run, full tiles, 6 panels); sign-off's goal check passes | top-signoff-5, 87e4a2e |
| Main clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +67.5 ps setup at SS, +12.0 ps hold at FF; top **-3.0 ps** setup at SS at one endpoint (listed), hold met (sign-off) | bank-signoff-3, c67a386; top-signoff-5, 87e4a2e |
| Flat timing, both levels with each copy's parasitics | no negative slack | func SS setup +1.7 ps, hold +24.6 ps; func FF hold **-0.9 ps** at four `dsp_valid` paths (a listed miss); shift SS and FF met (hold +12.2 ps at FF) | top-checks-2, 87e4a2e |
| Partition port budgets delivered by the top | every group | every minimum delivered; write and response maxima exceeded by up to 100 and 76 ps at SS, shift scan inputs by 284 ps (listed) | closure-1, a951284 |
| Insertion delay, both levels | at most 650 ps | 480 to 576 ps at partition flops and SRAMs, 555 to 589 ps at spine flops; partition share 152 to 225 ps (250), top to partition pins 328 to 351 ps (360) | top-checks-2, 87e4a2e |
| Partition utilisation | 62% | 61.5% routed (own check, fill and decap left out) | bank-signoff-3, c67a386 |
| Channels between partitions | at most 10 um | 4.99 um (routed) | closure-1 |
| Block aspect | about 1.6:1, taller than wide | 442.8 x 708.5 um, 1.60 | closure-1 |
| Layers | partition M1-M6, spine to M7, M8 and M9 supply only | 0 signal nets above M6 in the partition and above M7 at the top (own check, routed); sign-off's routing check passes at both levels | closure-1; bank-signoff-3, top-signoff-5 |
| SLVT share | at most 32% per level | partition 4.8%, top 12.9% | top-checks-2, 87e4a2e |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.23% (with every SRAM busy, 109.6 mW); top **2.51%** on VSS (listed), VDD within 2.5% | bank-signoff-3, top-signoff-5 |
| Every bank's read at the array port | 9 cycles after issue | 9 cycles, all eight banks, flat routed netlist | top-checks-2, 87e4a2e |
| Scan shift | every chain | all 41 chains shift with their traced length, flat routed netlist | top-checks-2, 87e4a2e |
| Four-state reset | no unknown control output | none, RTL and flat routed netlist | top-checks-2, 87e4a2e |
| Equivalence with the RTL | both final netlists | proved at both levels by sign-off's equiv check | bank-signoff-3, top-signoff-5 |
| Coverage, 90% of lines and branches | both levels, each by its design bench | partition 100% lines, 100% branches (its own bench); top 99.8% lines, 98.6% branches | bank-signoff-3, top-signoff-5 |
| Mutants | 85% | partition 30 of 30, control 20 of 20; top 28 of 30 | bank-signoff-3, top-signoff-5 |
| DRC | no marker | partition: none in its sampled windows; top: no M4.S.2 marker (92 before the grid fix), **3 V0.M1.AUX.3** markers in the spine (listed) | bank-signoff-3, top-signoff-5 |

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
| `make signoff`, `make handoff` | Both levels from RTL through their whole sign-off runs and the checks above to the hand-off views in `build/handoff/`, with a verdict for each. `make handoff` writes the views alone. |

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
