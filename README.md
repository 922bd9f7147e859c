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

**Signed off.** `make signoff` on a clean checkout of commit 943f126
(run rel7) gave SIGNOFF PASS at `gmf_bank` (29 checks) and at
`foremast_gmf` (30 checks), and every project check passed: flat timing
in both modes at SS and FF, the partition budgets, insertion delay, SLVT
share, scan shift, four-state reset, every bank's latency, both
floorplan checks and the hand-off views. Run rel6, the same on commit
eeb8e1d, whose layouts are the same byte for byte, passed as well. The
figures below are rel6's and rel7's; the records are in
`runs/closure.rst`, section "Closing runs". Release 1.0 (tag `v1.0`,
commit 7dd8411, run closure-2) was not signed off: its top was OPEN on
four V0.M1.AUX.3 markers and its budget check failed.
A run of `.ci/run` on a clean checkout of commit 943f126 with an empty
HOME passed 13 of 13 steps in 18 minutes. The commits after 943f126
change only documents, records and the layout pictures.

Weak points that pass but are recorded:

- Flat hold at FF is met by 0.4 ps, at `dsp_valid` into
  `u_ingress.dsp_ready`, where sign-off reads +6.5 ps. Flat timing counts
  the input budgets from the mean clock arrival over every register,
  partition registers included, which lies earlier than the spine's.
- The top's setup margin at SS is +9.0 ps in sign-off, against an aim of
  10 ps that the partition (+43.8 ps) and flat timing (+14.0 ps) reach.
  The derate on the uncommon clock paths of the input budgets limits it.
- The partition's routed utilisation is 61.1%, 0.9 points under the 62%
  target. Three narrower builds were tried: four and three grid steps
  (runs narrow-1 and narrow-2) took 1,000 to 1,900 more buffers and came
  out at 62.6% and 62.1%, with an insertion or setup miss; two steps
  (run narrow-3) gave 61.7% and met timing at both levels, but the
  partition's sign-off of it failed its drop check, 0.515% on VSS against
  0.5% (run rel8), for a cause not traced.
- Three mutants survive the top's bench: each needs a write held at a
  partition's bank head, which the spine never lets a write meet, and
  the partition's own bench catches them (30 of 30).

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
| Sustained throughput, data beats per cycle | at least 0.9 | 1.00 (workload run, full tiles, 6 panels); sign-off's goal check passes | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Main clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +43.8 ps setup at SS, +11.9 ps hold at FF; top +9.0 ps setup at SS, +6.5 ps hold at FF (sign-off) | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Flat timing, both levels with each copy's parasitics | no negative slack | func SS setup +14.0 ps, hold +27.9 ps; func FF hold +0.4 ps; shift SS setup +527.1 ps; shift FF hold +10.9 ps, every register clocked | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Partition port budgets delivered by the top | every group | all 72 groups in both modes at SS and FF | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Insertion delay, both levels | at most 650 ps | 452 to 539 ps at partition flops and SRAMs, 512 to 553 ps at spine flops; partition share 149 to 210 ps (250), top to partition pins 303 to 328 ps (360) | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Partition utilisation | 62% | 61.1% routed (own check, fill and decap left out) | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Channels between partitions | at most 10 um | 4.99 um (routed) | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Block aspect | about 1.6:1, taller than wide | 442.8 x 708.5 um, 1.60 | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Layers | partition M1-M6, spine to M7, M8 and M9 supply only | 0 signal nets above M6 in the partition and above M7 at the top (own check, routed); sign-off's routing check passes at both levels | rel7, 943f126 (rel6, eeb8e1d, the same) |
| SLVT share | at most 32% per level | partition 11.5%, top 15.5% | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.39% on VSS, 0.31% on VDD (with every SRAM busy, 108.9 mW); top 1.91% on VSS, 1.14% on VDD | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Every bank's read at the array port | 9 cycles after issue | 9 cycles, all eight banks, flat routed netlist | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Scan shift | every chain | all 41 chains shift with their traced length, flat routed netlist | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Four-state reset | no unknown control output | none, RTL and flat routed netlist | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Equivalence with the RTL | both final netlists | proved at both levels by sign-off's equiv check | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Coverage, 90% of lines and branches | both levels, each by its design bench | partition 100% lines, 100% branches (its own bench); top 99.8% lines, 98.6% branches | rel7, 943f126 (rel6, eeb8e1d, the same) |
| Mutants | 85% | partition 30 of 30, control 20 of 20; top 28 of 30, control 19 of 20 (rel6: 18 of 20, before the reset release check of review row R30) | rel7, 943f126 |
| DRC | no marker | none judged at either level: partition in 51 of its 252 windows, top in 639 of its 3,195 (sign-off's sample) | rel7, 943f126 (rel6, eeb8e1d, the same) |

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
