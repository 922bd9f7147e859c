# foremast-gmf

foremast-gmf is the activation feeder of one 128x128 FP8 weight-stationary
systolic array for grouped-expert matrix multiplication. It takes token rows
from the dispatch network into eight SRAM bank partitions, loads the
expert-sorted index list, and streams 1024-bit row slices to the array in
32-row tiles, one per cycle, with a weight-switch descriptor ahead of each
change of expert. It is built in ASAP7 at 1.4 GHz as a top level
(`foremast_gmf`, the spine) and one hardened partition (`gmf_bank`, ten
SRAMs) placed eight times.

![foremast_gmf routed, top metal over eight partitions](runs/foremast_gmf.png) ![gmf_bank routed](runs/gmf_bank.png)

**Status: not signed off.** Both levels are routed to GDS, the top's GDS
is merged with the partitions', and each level has had a whole sign-off
run in both modes (`func` and `shift`). The partition ends OPEN with 27
checks passed and its mutant score listed (run bank-signoff-2). The top
ends OPEN with 27 checks passed and two DRC rules and the partition's open
run listed (run top-signoff-4). Every open item is in `signoff/pending`
with its figure. The project's flat timing misses hold at FF by 1.7 ps on
nine inputs, which is a listed miss of its own check (run top-flat-3).
The records are in `runs/full_pass.rst`. A run of `.ci/run` on a clean
checkout of commit 1c51956 with an empty HOME passed 13 of 13 steps in
about 25 minutes and rebuilt both layouts to the same DEF, byte for byte.

**RTL freeze.** The RTL is frozen at commit 37f75a3. A later RTL change
must give its reason from a report, a review item or a failing test. The
outlines that 62% partition utilisation gives are:

| Level | Outline | Die area |
|---|---|---|
| `gmf_bank` | 142.128 x 172.8 um | 24,560 um2 |
| `foremast_gmf` | 442.8 x 708.48 um (1.60:1) | 313,715 um2 |

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, data beats per cycle | at least 0.9 | 1.00 (workload run, full tiles, 6 panels); sign-off's goal check passes | top-signoff-4, 1c51956 |
| Main clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +32.5 ps setup at SS, +12.0 ps hold at FF; top +1.6 ps setup at SS, +5.5 ps hold at FF (sign-off) | bank-signoff-2, 07e6075; top-signoff-4, 1c51956 |
| Flat timing, both levels with each copy's parasitics | no negative slack | func SS setup +24.9 ps, hold +21.1 ps; func FF hold **-1.7 ps** at nine inputs (a listed miss); shift SS and FF met (hold +12.3 ps at FF) | top-flat-3 |
| Insertion delay, both levels | at most 650 ps | 518 to 578 ps at partition flops and SRAMs, 547 to 614 ps at spine flops; partition share 186 to 230 ps (250), top to partition pins 331 to 349 ps (360) | top-checks-1 |
| Partition utilisation | 62% | 61.5% routed (own check, fill and decap left out); sign-off reports 70.6% over the rows' bounding box, which leaves out the east SRAM column | bank-final-2 |
| Channels between partitions | at most 10 um | 4.99 um (routed) | top-final-3 |
| Block aspect | about 1.6:1, taller than wide | 442.8 x 708.5 um, 1.60 | top-final-3 |
| Layers | partition M1-M6, spine to M7, M8 and M9 supply only | 0 signal nets above M6 in the partition and above M7 at the top (own check, routed); sign-off's routing check passes at both levels | bank-final-2, top-final-3 |
| SLVT share | at most 32% per level | partition 5.2%, top 17.1% | top-checks-1 |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.24% VDD, 0.23% VSS; top 2.01% with every bank busy | bank-signoff-2, top-signoff-4 |
| Every bank's read at the array port | 9 cycles after issue | 9 cycles, all eight banks, flat routed netlist | top-checks-1 |
| Scan shift | every chain | all 41 chains shift with their traced length, flat routed netlist | top-checks-1 |
| Four-state reset | no unknown control output | none, RTL and flat routed netlist | top-checks-1 |
| Equivalence with the RTL | both final netlists | proved at both levels (scan held off) | `.ci/run` on 1c51956 |
| Coverage, 90% of lines and branches | both levels | top 99.8% lines, 98.6% branches; partition 97.5% lines and 83.3% branches by the top bench alone, 100% with its own bench | top-signoff-4, bank-signoff-2 |
| Mutants | 85% | top 27 of 30 (90%); partition 24 of 30 (open) | top-signoff-4, bank-signoff-2 |
| DRC | no marker | partition run: none in its 54 sampled windows; top run: 92 M4 end-to-end markers inside the partitions at one SRAM pin edge and 1 V0 marker in the spine (open) | bank-signoff-2, top-signoff-4 |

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
| `make checks CHECKS_STAGE=6_final` | The project's own checks on the routed layouts: SLVT share, insertion delay across both levels, flat timing in both modes at SS and FF, scan shift through all 41 chains, four-state reset and the latency of every bank |
| `make checks-selftest` | Each of those checks seen to fail on a damaged input |
| `signoff run signoff/LEVEL.toml` | A whole sign-off of one level |
| `make signoff`, `make handoff` | Both levels from RTL through their whole sign-off runs and the checks above to the hand-off views in `build/handoff/`, with a verdict for each. `make handoff` writes the views alone. |

Stages rerun when the content of their inputs changes. Build output goes
to `build/`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, register map, resets
- `doc/units.rst`: modules and the signals between them
- `doc/design_review.rst`: the review table
- `runs/index.rst`: the runs and their records
