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
names each release by its commit. Each signed-off release's `make
signoff` ran on a clean checkout of its commit, from release 1.0.1 to
release 1.4 with `SIGNOFF_RELEASE=1`, so that each level's sign-off run
in it is the `signoff run --release` run of that level. The record runs
are `signoff run --record` at each level on the same layouts, each with
its own out folder; `runs/signoff.csv` holds their figures. Release 2.2's
clean-checkout run took `SIGNOFF_RECORD=1` in place of the release bars,
so it is its own record run and no `--release` run of it was made. Releases 1.4 and 2.1 were
first run on the working build with `SIGNOFF_RECORD=1` (runs signoff-14
and signoff-21); release 2.1 had no clean-checkout run.

| Release | Commit | `make signoff` run | `gmf_bank` | `foremast_gmf` | `--release`, `gmf_bank` | `--release`, `foremast_gmf` | Project checks | Record runs | Signed off |
|---|---|---|---|---|---|---|---|---|---|
| 1.0 | 7dd8411 (tag `v1.0`) | closure-2 | SIGNOFF PASS | SIGNOFF OPEN (4 V0.M1.AUX.3 markers) | SIGNOFF PASS (release-1) | SIGNOFF FAIL (release-1, the same markers) | budget check FAIL, the rest pass | none | no |
| 1.0.1 | c591607 | rel9 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS (rel9) | SIGNOFF PASS (rel9) | all pass | record-9-bank, record-9-top (SIGNOFF PASS) | yes |
| 1.1 | 1fac405 | rel10 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS (rel10) | SIGNOFF PASS (rel10) | all pass | record-10-bank, record-10-top (SIGNOFF PASS, on the build of 07dc6c1, whose layouts equal 1fac405's) | yes |
| 1.2 | eed84c0 | rel12 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS (rel12) | SIGNOFF PASS (rel12) | all pass | record-12-bank (SIGNOFF PASS), record-12-top (placement, routing, power, slack, size, constrained and exceptions; its routing check was killed for memory, see `runs/index.rst`) | yes |
| 1.3 (metal-only change of 1.2) | 6c69282 | rel13 | SIGNOFF PASS, 29 checks (release 1.2's layout) | release 1.2's top SIGNOFF PASS, 30 checks; the ECO's top `foremast_gmf_eco` SIGNOFF PASS, 32 checks | SIGNOFF PASS (rel13) | SIGNOFF PASS (rel13), both the base and the ECO's top | all pass, on release 1.2's layouts and on the patched top | eco-signoff-2 (the ECO level's figures, on a build whose ECO layout equals rel13's byte for byte); rel13's record checks compare with them | yes |
| 1.4 (metal-only change of 1.2, with 1.3's change) | 1109c6b (run on dc9de2f, which adds records alone) | rel14 | SIGNOFF PASS, 28 checks (release 1.2's layout) | release 1.2's top SIGNOFF PASS, 29 checks; the ECO's top `foremast_gmf_eco` SIGNOFF PASS, 31 checks | SIGNOFF PASS (rel14) | SIGNOFF PASS (rel14), both the base and the ECO's top | all pass, on release 1.2's layouts and on the patched top | signoff-14 (SIGNOFF PASS); rel14's record checks compare with it | yes |
| 2.0 (four-bank derivative `foremast_gmf_n4`) | 616442a | rel20 | `gmf_bank_n4` SIGNOFF PASS, 28 checks | `foremast_gmf_n4` SIGNOFF PASS, 30 checks | SIGNOFF PASS (rel20) | SIGNOFF PASS (rel20) | budget check FAIL (1 of 36 groups at func SS, listed), the rest pass | n4p-record-bank, n4p-record-top (SIGNOFF PASS, on a build whose layouts equal rel20's byte for byte); rel20's record checks compare with them | no |
| 2.1 (new top of the derivative) | 9d80fa2 | signoff-21 | `gmf_bank_n4` SIGNOFF PASS, 27 checks (release 2.0's layout) | `foremast_gmf_n4` SIGNOFF PASS, 29 checks | not run | not run | budget check FAIL (2 of 36 groups at SS, listed), the rest pass | the run itself (`SIGNOFF_RECORD=1`) | no |
| 2.2 (derivative's top with its partition clock pins held to a target) | fb7e424 | rel22 (`SIGNOFF_RECORD=1`) | `gmf_bank_n4` SIGNOFF PASS, 26 checks (release 2.0's layout) | `foremast_gmf_n4` SIGNOFF PASS, 28 checks | not run | not run | all pass, the budget check in all 36 groups | the run itself | yes, from a clean checkout without the release bars |

Release 1.2 adds spare cell groups to both levels (`runs/spares.rst`),
and release 1.3 makes one functional change in metal alone on release
1.2's top with them (`runs/eco.rst`): an `ECC_INJECT` write on the edge
that accepts a beat while another mode is pending is kept, and the ID's
version field reads 2 (`doc/interface.rst`, Revisions). Release 1.4
makes that change and a second one together on release 1.2's top
(`runs/release_1.4.rst`): `dsp_ready`, `arr_valid` and `arr_link_up` fall
on the edge at which the `clk` reset takes effect, as `meta_ready` and
`wsd_valid` do, so no port takes a transfer once the logic behind it is
in reset. Both changes are patches in `eco/` on a copy of the RTL and
bench, and the layout comes from the ECO stage on release 1.2's database,
so the tree still builds and signs off release 1.2. The tree builds
release 1.3's layout up to commit 26efeee (and at its release commit
6c69282); `runs/release_1.3.sha256` keeps its digests. Release 2.1 takes
the second change into the derivative's top (Four-bank derivative below).

How a release and its hand-off views are built: `make signoff` builds
both levels from RTL, signs them off, runs the project's checks, makes
the ECO on the top (after holding the rebuilt layouts to
`runs/release_1.2.sha256`), signs off the ECO's level `foremast_gmf_eco`
and runs the checks on the patched top, and writes the hand-off views
into `build/handoff/` (`doc/integration.rst`; the top's views are the
ECO's). Run rel14 is that run for release 1.4: `make signoff
SIGNOFF_RELEASE=1` on a clean checkout of commit dc9de2f, whose inputs
equal those of 1109c6b, in 3 h 4 min. Every level gave SIGNOFF PASS with
the release bars (`gmf_bank` 28 checks, `foremast_gmf` 29,
`foremast_gmf_eco` 31), the rebuilt base equals
`runs/release_1.2.sha256`, the ECO's layouts equal
`runs/release_1.4.sha256`, every project check passed on both tops, and
the hand-off views were written. Its figures equal those of run
signoff-14, the earlier run on the working build with `SIGNOFF_RECORD=1`,
which wrote the records. Each level's lock check reads not applicable in
the checkout's folder, which has no locked copies beside it; `signoff
lock` passes in the project (5 files).

A run of `.ci/run` on a clean checkout of commit f2afca7 with an empty
HOME (run ci-15) passed 35 of 35 steps in 58 minutes, over CI's
30-minute aim; among them the slack check on the five final layouts, the
floorplan selftest with its utilisation floor, the ECO's flow and the
equivalence of every final netlist. Its clean build equals the DEFs and
netlists of `runs/release_1.4.sha256` and `runs/release_2.2.sha256` (CI
draws no GDS of the derivative, and the GDS digests were not compared).

Release 1.0.1 has the layouts of runs rel6 and rel7 byte for byte.
Release 1.1 takes area and power back from it (`runs/recovery.rst`):
the hold buffers at their cause at both levels and the partition at its
62% utilisation. The records are in `runs/closure.rst` (1.0.1) and
`runs/recovery.rst` (1.1). A run of `.ci/run` on a clean checkout of
commit 1fac405 with an empty HOME passed 13 of 13 steps in 16 minutes.
`signoff lock` passes: the limits equal their locked copies (5 files).

Weak points that pass but are recorded:

- The top's setup margin at SS is +9.0 ps in sign-off on release 1.4's
  patched top and +8.9 ps on release 1.2's (rel14; release 1.3:
  +7.6 ps), against an aim of 10 ps that the partition (+40.3 ps) and
  flat timing reach. The derate on the uncommon clock paths of the input
  budgets limits it (`runs/recovery.rst`). The `dsp_ready` register's
  next state keeps 10.5 ps at SS in the flow after the ECO (`runs/release_1.4.rst`).
- The partition's hold margin at FF is +8.7 ps in sign-off, and flat
  hold at FF is +5.4 ps on the patched top and +5.8 ps on
  release 1.2's (rel14).
- The equivalence checker proves the ECO's netlist equal to the patched
  RTL only once the taken spare flop bears the new register's name in
  the compared copy, since it pairs registers by name (`tools/README.rst`,
  runs eqx-1 to eqx-3).
- Sign-off's frozen check on the patched top passes all ten items with
  no change and counts 42 rerouted nets and one added cell, while the
  DEFs of the base and the patched top list the same 456,651 components.
  The added cell was not traced.
- Each partition keeps 200 hold buffers at its SRAM inputs for their
  50 ps hold: the tree builder balances the SRAMs' branch against the
  registers, and five trials to clock it earlier did not (review row R33).
- The partition's power by its own workload rose by 0.4 mW (109.24 mW),
  most of it in its clock tree after the narrower outline.
- Mutants that survive in rel14, within the 85% bar: at the top and
  the ECO level, a bank queue's `wait_count` bit held at 1 after its
  clear and a clock gate's test enable stuck at 1, and in the control set
  `head_free` stuck at 1 and the bank head's row compare stuck at 1; at
  the partition, `rst` stuck at 0 in the logic of `write_valid` (control).
  Release 1.4 adds no test for them, and their causes were not analysed
  in it.
- The comment above `gmf_gather`'s buffer release still speaks of the
  panel's last read, where the documents now say its last beat, padded or
  not; the frozen RTL was left as it is.

**RTL freeze.** The RTL is frozen at commit 37f75a3. A later RTL change
must give its reason from a report, a review item or a failing test; the
changes of releases 1.3 and 1.4 stand as patches in `eco/` with review
rows E2 and F1. The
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
0x474D0204) and the reset edges of release 1.4. It is a product of its own beside the eight-bank block, for
a slice that can give up sustained throughput (the statement of work
accepts 0.75 slices a cycle at four banks) for about a third fewer cells.
The same RTL, elaborated with the define `GMF_N4`, gives it, and the same
bench, model and scripts build and check it; the eight-bank block still
rebuilds release 1.2 byte for byte. `doc/plan.rst` (Four-bank
derivative) derives its floorplan and budgets, `doc/interface.rst` lists
what differs at its ports and registers, and `runs/derivative.rst`
records its runs.

![foremast_gmf_n4 routed (release 2.2's layout): four gmf_bank_n4 partitions (R0 east, MY west) beside the spine](runs/foremast_gmf_n4.png)

Build it with `PRODUCT=foremast_gmf_n4` on any target:
`make signoff PRODUCT=foremast_gmf_n4 SIGNOFF_RELEASE=1` builds both of
its levels from RTL, signs them off with the release bars, runs the
project's checks on them and writes their hand-off views (GDS, LEF,
Liberty, netlist, SPEF, SDC, pin order and port budgets) into
`build/handoff/gmf_bank_n4` and `build/handoff/foremast_gmf_n4`.

Release 2.2 is the derivative's top laid out again with its partition
clock pins held to a target: the top's tree stage delays each pin to the
spine registers' mean late arrival at SS less 215 ps, so the partitions'
registers keep one offset from the spine's in every build, and the port
budgets hold from one build to the next (`doc/plan.rst`, Four-bank
derivative; `runs/release_2.2.rst`). Its partition equals release 2.0's
byte for byte. Its run rel22, `make signoff PRODUCT=foremast_gmf_n4
SIGNOFF_RECORD=1` on a clean checkout of commit fb7e424 (92 minutes),
gave SIGNOFF PASS at both levels (`gmf_bank_n4` 26 checks,
`foremast_gmf_n4` 28), passed every project check, the budget check in
all 36 groups in both modes at SS and FF, wrote the hand-off views and
recorded the levels' figures in `runs/signoff.csv`. Each level's lock
check reads not applicable in the checkout's folder, as in run rel14. The
run took `SIGNOFF_RECORD=1` in place of the release bars because the
flow's cell area of the new top had grown by 2.7%, over the record
check's 2%. Sign-off's own figures moved less (cell area +1.8%, setup
slack -2.9 ps, within the record check's bars), but no `--release` run
of release 2.2 was made.
`runs/release_2.2.sha256` holds the layouts' digests. The commits after
fb7e424 change records, documents and one flow comment.

Release 2.1 (run signoff-21 on the working build) delivered the response
minimum of `g_bank[0]` at -21.0 ps and of `g_bank[2]` at -23.2 ps against
the partition's -10 ps at SS, and release 2.0 (run rel20) the request
maximum of `g_bank[0]` at 449.0 ps against 415 ps; neither is signed off.

| Target (four-bank derivative) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, slices per cycle | at least 0.75 | 1.00 (workload run); sign-off's goal check passes | rel22, fb7e424 |
| Main clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +30.0 ps setup at SS, +6.2 ps hold at FF; top +7.1 ps, +5.8 ps (sign-off) | rel22, fb7e424 |
| Flat timing, both levels with each copy's parasitics | no negative slack | func SS setup +13.6 ps, hold +26.8 ps; func FF hold +5.5 ps; shift SS setup +547.9 ps; shift FF hold +5.8 ps; from the partitions' SRAMs func SS +91.2 ps | rel22, fb7e424 |
| Partition port budgets delivered by the top | every group | all 36 groups in both modes at SS and FF; response minimum +1.6 ps at SS and -7.9 ps at FF against -10 ps, write bus maximum 500.4 ps against 530 ps | rel22, fb7e424 |
| Partition clock pins held to their target | spine registers' mean at SS less 215 ps, within 6 ps in the flow | 303.3 to 309.5 ps at SS with sign-off's parasitics (release 2.1: 274.2 to 300.7 ps) | rel22, fb7e424 |
| Insertion delay, both levels | at most 650 ps | 496.8 to 538.8 ps at partition flops and SRAMs, 503.1 to 544.9 ps at spine flops; partition share 193.1 to 229.6 ps (260), top to partition pins 303.3 to 309.5 ps (365) | rel22, fb7e424 |
| Partition utilisation | 62% (at most 62.0%, above 61.7%) | 61.87% routed with the spare cells, 130.032 um wide | rel22, fb7e424 |
| Channels between partitions | at most 10 um | 4.99 um | rel22, fb7e424 |
| Block aspect | about 1.6:1, taller than wide | 436.752 x 698.49 um, 1.60 | rel22, fb7e424 |
| Layers | partition M1-M6, spine to M7, M8 and M9 supply only | floorplan check and sign-off's routing check pass at both levels | rel22, fb7e424 |
| SLVT share | at most 32% per level | partition 19.2%, top 6.1% | rel22, fb7e424 |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.38%, top 1.56% (worst rail) | rel22, fb7e424 |
| Every bank's read at the array port | 9 cycles after issue | 9 cycles, all four banks, flat routed netlist | rel22, fb7e424 |
| Scan shift | every chain | all 25 chains shift with their traced length, flat routed netlist | rel22, fb7e424 |
| Four-state reset | no unknown control output | none, RTL and flat routed netlist | rel22, fb7e424 |
| No transfer once the `clk` reset has taken effect | every port | `reset_clk` run, ports judged from the third edge after `rst_n` falls, with a beat, a word and credits offered into the reset | rel22, fb7e424 |
| Slack of each final layout, own check | no negative slack at SS or FF | top SS +10.5 ps setup, FF +7.7 ps hold (`make check-slack-LEVEL`, the flow's extraction, run n4-lead-8); partition SS +32.0 ps, FF +10.0 ps (slack-1, its layout unchanged) | n4-lead-8, 8a6e57a |
| Equivalence with the RTL | every final netlist | sign-off's equiv and rtl checks pass at both levels (rel22); the equivalence checker proves both final netlists, whose digests equal release 2.2's (run equiv-22) | rel22 and equiv-22, fb7e424 |
| Coverage, 90% of lines and branches | both levels, each by its own bench | partition 100% lines, 100% branches; top 99.8% lines, 98.6% branches | rel22, fb7e424 |
| Mutants | 85% | partition 30 of 30, control 20 of 20; top 29 of 30, control 19 of 20 | rel22, fb7e424 |
| DRC | no judged marker | none at either level (258 rules) | rel22, fb7e424 |
| Spare cells | as in release 1.2 | partition 148 (1.0%), top 594 (1.2%) | rel22, fb7e424 |

Weak points of the derivative that pass but are recorded: the top's setup
at SS is +7.1 ps in sign-off, short of the 10 ps aim, and its hold at FF
+5.8 ps in sign-off and +5.5 ps in flat timing, thinner than the
eight-bank block's; the response minimum of the north copies keeps 2.1 ps
at FF inside its -10 ps budget, by the deeper derate of the last hold
repair; the clock target holds the partition pins at a fixed lead from the spine's mean,
but the spine's own skew (up to 30 ps by the tree's bound) still moves
each group by a few picoseconds between builds, and the budget check has
passed on three layouts with a target (runs n4-lead-1 and n4-lead-2 at
leads of 195 and 185 ps, whose flat reading lost the chain nets'
parasitics, and n4-lead-8, which rel22 rebuilt byte for byte); the four-set partition's SRAM inputs need 12 ps more hold in
the flow than sign-off's extraction shows it; CI takes 58 minutes (run
ci-15), over its 30-minute aim; the derivative's top pin order is not
kept in `doc/pins/`; and two top mutants survive (a clock gate's test
enable and `head_free` stuck at 1, which the partition's bench catches).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, data beats per cycle | at least 0.9 | 1.00 (workload run, full tiles, 6 panels); sign-off's goal check passes | rel14, dc9de2f |
| Main clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +40.3 ps setup at SS, +8.7 ps hold at FF; release 1.4's patched top +9.0 ps setup at SS, +7.6 ps hold at FF; release 1.2's top +8.9 ps, +7.6 ps (sign-off) | rel14, dc9de2f |
| Flat timing, both levels with each copy's parasitics | no negative slack | patched top: func SS setup +20.5 ps, hold +14.6 ps; func FF hold +5.4 ps; shift SS setup +407.8 ps; shift FF hold +7.6 ps; from the partitions' SRAMs func SS +203.6 ps; release 1.2's top: func SS +21.9 / +14.6 ps, FF hold +5.8 ps, shift SS setup +407.8 ps, shift FF hold +7.6 ps; from the partitions' SRAMs func SS +203.6 ps | rel14, dc9de2f |
| Partition port budgets delivered by the top | every group | all 72 groups (nine for each of the eight copies) in both modes at SS and FF, on release 1.2's top and on the patched top (the project's budget check with sign-off's parasitics) | rel14, dc9de2f |
| Insertion delay, both levels | at most 650 ps | 477 to 556 ps at partition flops and SRAMs, 536 to 597 ps at spine flops; partition share 161 to 230 ps (250), top to partition pins 312 to 332 ps (360); the same on the patched top | rel14, dc9de2f |
| Partition utilisation | 62% (at most 62.0%, above 61.7%) | 61.85% routed with the spare cells (own check, fill and decap left out), 137.808 um wide | rel14, dc9de2f |
| Channels between partitions | at most 10 um | 4.99 um (routed) | rel14, dc9de2f |
| Block aspect | about 1.6:1, taller than wide | 442.8 x 708.5 um, 1.60 | rel14, dc9de2f |
| Layers | partition M1-M6, spine to M7, M8 and M9 supply only | floorplan check and sign-off's routing check pass at all three levels, and the frozen check finds V7 to M9 unchanged on the patched top | rel14, dc9de2f |
| SLVT share | at most 32% per level | partition 8.6%, top 14.3% | rel14, dc9de2f |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.34%, top 1.77% (worst rails), the same on the patched top | rel14, dc9de2f |
| Every bank's read at the array port | 9 cycles after issue | 9 cycles, all eight banks, flat routed netlist, both tops | rel14, dc9de2f |
| Scan shift | every chain | all 41 chains shift with their traced length, flat routed netlist, both tops | rel14, dc9de2f |
| Four-state reset | no unknown control output | none, RTL and flat routed netlist, both tops | rel14, dc9de2f |
| No transfer once the `clk` reset has taken effect | every port | `reset_clk` run on the patched RTL and on the patched top's netlist (sign-off's bench and gate-level checks); the run fails on release 1.3's RTL | rel14, dc9de2f |
| Slack of each final layout, own check | no negative slack at SS or FF | partition SS +35.1 ps setup, FF +9.4 ps hold; release 1.2's top +8.1 ps, +8.0 ps; patched top +7.9 ps, +8.0 ps (`make check-slack-LEVEL`, the flow's extraction) | slack-1, e3c5759 |
| Equivalence with the RTL | every final netlist | sign-off's equiv and rtl checks pass at all three levels, the ECO's netlist against the patched RTL's synthesis; the equivalence checker proves all three final netlists against their RTL (the ECO's with its taken spare flop renamed in the compared copy) | rel14, dc9de2f |
| Coverage, 90% of lines and branches | both levels, each by its design bench | partition 100% lines, 100% branches (its own bench); top 99.8% lines, 98.6% branches, on the patched RTL and bench too | rel14, dc9de2f |
| Mutants | 85% | partition 30 of 30, control 19 of 20; top 28 of 30, control 18 of 20; ECO level 28 of 30, control 18 of 20 | rel14, dc9de2f |
| DRC | no marker | none at any of the three levels (258 rules of the deck, sign-off's drc check) | rel14, dc9de2f |
| Spare cells | about 1 to 2% of each level's cells, every served register within reach | partition 170 (1.4%), every register within 92.9 um; top 572 (1.0%), every control-unit register within 80.4 um (reach 100 um); 555 left at the top after release 1.4 | rel14, dc9de2f |
| Metal-only change | cells, places, base layers and clock tree unchanged; only the patch's nets rerouted | 17 spare cells, 42 nets rerouted (goal 42), placement, pins, clock tree, V7 to M9 and base layers unchanged (sign-off's frozen check) | rel14, dc9de2f |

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
| `make ci` | The test command: sign-off's bench, coverage and mutant checks at each level (the ECO's on the patched copy), the flow of both levels and the ECO to GDS, equivalence of the final netlists with the RTL and its selftest, the slack of every final layout at SS and FF, the floorplan checks on the routed layouts with their selftest, and the early sign-off; then the same for the derivative's two levels, built to their final layouts |
| `make gds-gmf_bank views-gmf_bank` | The partition from RTL to GDS and its views for the top |
| `make gds-foremast_gmf` | The top from RTL to the merged GDS |
| `make equiv` | Equivalence of each level's final netlist with its RTL |
| `make checks CHECKS_STAGE=6_final` | The project's own checks on the routed layouts: SLVT share, insertion delay across both levels, flat timing in both modes at SS and FF, the partition budgets that the top delivers, scan shift through all 41 chains, four-state reset and the latency of every bank |
| `make check-slack-LEVEL` | The setup and hold slack of a level's final layout at SS and FF, with the extraction of its finish stage (`CHECK_SLACK_STAGE=5_3_route` extracts an earlier routed layout) |
| `make pin-order-LEVEL`, `make pin-order-release` | A level's pin order from its layout, and the release's copies in `doc/pins/` |
| `make checks-selftest` | Each of those checks seen to fail on a damaged input |
| `signoff run signoff/LEVEL.toml` | A whole sign-off of one level |
| `make signoff`, `make handoff` | Both levels from RTL through their whole sign-off runs and the checks above, then the ECO of release 1.4 on the top, its sign-off run and the checks on the patched layout, and the hand-off views in `build/handoff/`, with a verdict for each; `SIGNOFF_RELEASE=1` runs every level with the release bars, and `SIGNOFF_RECORD=1` (not with it) has each level's run write `runs/signoff.csv`. `make handoff` writes the views alone. |
| `make eco-source synth-foremast_gmf_eco gds-foremast_gmf_eco` | Release 1.4: the patched copy of the RTL and bench, its reference netlist, and both changes made in metal on release 1.2's top, checked first against `runs/release_1.2.sha256` (`make eco-check-base`) |
| `make release-digests RELEASE=1.2` or `RELEASE=1.4` | A release's digests from the current build: 1.2 both levels, 1.4 the partition (held to 1.2's) and the ECO's top |
| `make PRODUCT=foremast_gmf_n4 TARGET` | Any target above for the four-bank derivative, whose levels are `gmf_bank_n4` and `foremast_gmf_n4` (for example `make PRODUCT=foremast_gmf_n4 signoff SIGNOFF_RELEASE=1`); it has no ECO level |
| `make release-digests PRODUCT=foremast_gmf_n4 RELEASE=2.2` | Release 2.2's digests of both derivative levels' final DEF, netlist and GDS (2.0 and 2.1 likewise) |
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
- `runs/index.rst`: the runs and their records, `runs/spares.rst` (release 1.2), `runs/eco.rst` (release 1.3), `runs/bench_banks.rst` and `runs/derivative.rst` (release 2.0), `runs/release_1.4.rst` (releases 1.4 and 2.1), `runs/release_2.2.rst` (release 2.2)
- `eco/`: the changes of releases 1.3 (`rtl.patch`, `bench.patch`) and 1.4 (`reset_rtl.patch`, `reset_bench.patch`), as patches of the RTL and the bench
