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

**Not signed off.** Release 1.0 is tag `v1.0`, commit 7dd8411, from
whose clean checkout `make signoff` gave the figures in the table below
(run closure-2): `gmf_bank` SIGNOFF PASS (29 checks), `foremast_gmf`
SIGNOFF OPEN on four DRC markers of rule V0.M1.AUX.3, and the partition
budget check failing. The records are in `runs/closure.rst`. A run of
`.ci/run` on a clean checkout of commit af97842 with an empty HOME passed
13 of 13 steps in about 18 minutes and rebuilt both layouts to the same
DEF, byte for byte, as closure-2.

**Since release 1.0** (commits 0b5f659 to 3930693, `runs/closure.rst`):

- The project's flat shift sessions left 31,082 of 35,422 registers
  unclocked, behind clock gates whose test enable shift holds at 1; flat
  shift timing had passed on the rest alone. They now time every
  register, and fail if one has no clock (review row R26).
- Both levels route with every V1 inside its M1 pin, which removes the
  cause of V0.M1.AUX.3 (review row R19). Sign-off's DRC of a top built
  so (run top-pins-1) saw no marker of it, and no other rule.
- The partition's maximum port budgets are derived from the top's
  delivery (review row R27). The partition built at them is SIGNOFF PASS
  with 28 checks (run bank-signoff-4: setup +32.5 ps, hold +11.5 ps), and
  its figures are recorded in `runs/signoff.csv`.
- The top built on commit 3930693 was timed by sign-off's slack check
  alone (run top-slack-1: setup +2.0 ps at SS, hold +9.1 ps at FF). Its
  budget check misses by 0.4 ps on one group, a far copy's response data
  at SS (run top-checks-4, listed), and passes in shift at both corners;
  its flat timing was not finished.
- The whole `make signoff` of commit 3930693 on a clean checkout was
  started and stopped in the partition's flow, for want of time: no whole
  sign-off of the top at this commit exists, and nothing here is signed
  off beyond the partition.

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
| Sustained throughput, data beats per cycle | at least 0.9 | 1.00 (workload run, full tiles, 6 panels); sign-off's goal check passes | closure-2, 7dd8411 |
| Main clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +67.5 ps setup at SS, +12.0 ps hold at FF; top +7.0 ps setup at SS, +10.8 ps hold at FF (sign-off) | closure-2, 7dd8411 |
| Flat timing, both levels with each copy's parasitics | no negative slack | func SS setup +21.8 ps, hold +26.7 ps; func FF hold +1.4 ps; shift read met with an eighth of the registers clocked (R26), and with every register clocked shift SS setup +520.0 ps, shift FF hold +10.8 ps | closure-2, 7dd8411; top-checks-3, 0b5f659 |
| Partition port budgets delivered by the top | every group | every minimum delivered; write, response and scan input maxima exceeded by up to 97, 61 and 49 ps at SS, shift scan inputs by 333 ps (listed) | closure-2, 7dd8411 |
| Insertion delay, both levels | at most 650 ps | 441 to 534 ps at partition flops and SRAMs, 514 to 553 ps at spine flops; partition share 152 to 229 ps (250), top to partition pins 286 to 309 ps (360) | closure-2, 7dd8411 |
| Partition utilisation | 62% | 61.5% routed (own check, fill and decap left out) | bank-signoff-3, c67a386; closure-2 (same layout) |
| Channels between partitions | at most 10 um | 4.99 um (routed) | closure-2 |
| Block aspect | about 1.6:1, taller than wide | 442.8 x 708.5 um, 1.60 | closure-2 |
| Layers | partition M1-M6, spine to M7, M8 and M9 supply only | 0 signal nets above M6 in the partition and above M7 at the top (own check, routed); sign-off's routing check passes at both levels | closure-2, 7dd8411 |
| SLVT share | at most 32% per level | partition 4.8%, top 18.2% | closure-2, 7dd8411 |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.41% (with every SRAM busy, 109.6 mW); top 1.92% on VSS, 1.14% on VDD | closure-2, 7dd8411 |
| Every bank's read at the array port | 9 cycles after issue | 9 cycles, all eight banks, flat routed netlist | closure-2, 7dd8411 |
| Scan shift | every chain | all 41 chains shift with their traced length, flat routed netlist | closure-2, 7dd8411 |
| Four-state reset | no unknown control output | none, RTL and flat routed netlist | closure-2, 7dd8411 |
| Equivalence with the RTL | both final netlists | proved at both levels by sign-off's equiv check | closure-2, 7dd8411 |
| Coverage, 90% of lines and branches | both levels, each by its design bench | partition 100% lines, 100% branches (its own bench); top 99.8% lines, 98.6% branches | closure-2, 7dd8411 |
| Mutants | 85% | partition 30 of 30, control 20 of 20; top 28 of 30, control 18 of 20 | closure-2, 7dd8411 |
| DRC | no marker | partition: none in its sampled windows; top: **4 V0.M1.AUX.3** markers in the spine (listed), no other rule beyond a stock block's | closure-2, 7dd8411 |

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
