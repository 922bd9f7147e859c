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

**Status: not signed off.** The partition is routed and passed 25 of 27
sign-off checks; the top is routed to an assembled GDS but has had no
whole sign-off run; its timing and layout groups pass (run top-signoff-2), and its DRC and LVS have not run. The
open items are listed in `signoff/pending` and below.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, data beats per cycle | at least 0.9 | 1.00 (workload run, full tiles, 6 panels) | bank-signoff-1, 0095e2e |
| Main clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +32.5 ps setup, +12.0 ps hold (sign-off); top +6.5 ps setup at SS, +7.8 ps hold at FF (sign-off, timing and layout only) | bank-signoff-1; top-signoff-2, 355ec61 |
| Insertion delay, both levels | at most 650 ps | partition 200 to 241 ps (share 250); top 331 to 348 ps to partition pins (share 360); latest arrival about 614 ps at a spine flop | bank-final-1, top-signoff-2 |
| Partition utilisation | 62% | 59.4% placed (own check, die less rail margins); sign-off reports 70.6% over the rows' bounding box, which leaves out the east SRAM column | bank-place-1, bank-signoff-1 |
| Channels between partitions | at most 10 um | 4.99 um | top-place-1 |
| Block aspect | about 1.6:1, taller than wide | 442.8 x 708.5 um, 1.60 | top-place-1 |
| Layers | partition M1-M6, spine to M7 | partition 0 nets above M6 (sign-off); top not checked routed | bank-signoff-1 |
| SLVT share | at most 32% per level | partition 5.2%, top 14.6% | bank-final-1, top-final-1 |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.24% VDD, 0.23% VSS; top 0.91% from the bumps | bank-signoff-1, top-signoff-2 |
| Every bank's read at the array port | 9 cycles after issue | 9 cycles, all eight banks, flat placed netlist | own latency check |
| Mutants, partition | 26 of 30 | 24 of 30 (open) | bank-signoff-1 |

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
| `make ci` | The test command: sign-off's bench, coverage and mutant checks at both levels, the flow through placement, the floorplan checks and the early sign-off |
| `make finish-gmf_bank` | The partition from RTL to GDS and views |
| `make place-foremast_gmf` | The top from RTL through placement |
| `make checks` | The project's own checks of SLVT share, insertion delay, flat timing, scan shift, reset and latency |
| `signoff run signoff/LEVEL.toml` | A whole sign-off of one level |

Stages rerun when the content of their inputs changes. Build output goes
to `build/`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, register map, resets
- `doc/units.rst`: modules and the signals between them
- `doc/design_review.rst`: the review table
- `runs/index.rst`: the runs and their records
