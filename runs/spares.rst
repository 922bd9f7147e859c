Spare cells, release 1.2
========================

Release 1.2 adds spare cell groups to both levels of release 1.1, so that
a late functional fix can be made in the metal layers alone.
``doc/plan.rst`` (Spare cells) gives the mix, the reach and the placement
rules. Four builds decided where in the flow the groups go in. Runs
spares-1 to spares-3 are builds of the working tree between commits
58e2876 and 30e1bfb, and spares-4 is commit 30e1bfb.

Groups at placement (spares-1)
------------------------------

The first build put the groups in after the partition's global placement,
with the spare flops on ``clk`` as sinks of the tree builder. The tree came
out different, and with it the SRAM branch, which hangs on the tree's
first free net:

=============================================== ============== ==============
Partition, tree stage                           Release 1.1    spares-1
=============================================== ============== ==============
SRAM branch lead at SS (late arrival)           35.1 ps        14.7 ps
SRAM branch lead at FF (early arrival)          9.0 ps         -0.4 ps
Hold buffers inserted at the tree stage         392            1,041
Cells after the tree stage                      11,967         12,823
Final setup at SS / hold at FF (flow)           +26.2 / +9.4   +2.4 / +0.8
Utilisation (flow's report)                     61.8%          62.1%
=============================================== ============== ==============

The census of that tree stage put 763 of its 945 hold buffers at the SRAM
inputs. The groups therefore go in after the repair on the extracted
routes, at a stage of their own (``5_5_spares``), where the placement and
the trees stand.

Spare flops on the tree (spares-2)
----------------------------------

On the routed layout a spare flop needs a clock leaf. Taking the nearest
ungated clock pin of any kind hung two flops on the root net and others
on the input leaves of clock gates: the tree's wires moved, 1,140 flops
went over the partition's 250 ps insertion budget, and the setup slack
fell to -25.2 ps. On leaves only, a clock gate's input leaf clocked a
spare flop at 106 ps against the registers' 212 to 238 ps, and a flop in
a channel took its clock 105 um away (two pins over 250 ps). Every
register in the channels is behind a clock gate, so the channels' groups
carry no flops, and each spare flop follows the nearest ungated register
in its chain on that register's leaf. Left at its group, a flop on a leaf
69 um away still put 8 ps on the partition's latest clock arrival at SS
(216.5 to 224.6 ps), so the flop now moves beside that register.

The top rebuilt on the partition's new views (spares-3)
-------------------------------------------------------

Any change of the partition's timing views changes the top's synthesis
(35,963 cells in release 1.1, 36,030 and then 35,943 with the new views)
and every stage after it. The new top came out far worse: its tree's
latency rose from 302 to 538 ps to 358 to 610 ps, its partition clock
pins went over their 360 ps limit at the tree stage, the tree stage added
6,826 hold buffers against 2,398, and its repair stage on the extracted
routes stopped with 118 overlapping cells in the ingress (DPL-0033), with
or without the spare groups there. Without them it reached 61,011 cells,
10,204 um2 and -0.2 ps of setup (release 1.1: 59,296, 9,669 um2, +5.1 ps).

The partition therefore writes two sets of views: base views from its
layout before the spare cells (``6_base``, finished as the final layout
is), and final views from the final layout. The top is built up to its
repair stage against the base views and from its spare cells' stage on
against the final views, which sign-off also reads. The spare flops move
the partition's latest clock arrival by 1.4 ps at SS (216.5 to 218.0 ps).

Result (spares-4 and rel12)
---------------------------

The partition's ``6_base`` layout and its base views equal release 1.1's
final layout and views byte for byte, and the top's stages up to the
repair equal release 1.1's (59,296 cells, +5.1 ps, +9.7 ps). Sign-off
figures of run rel12, ``make signoff SIGNOFF_RELEASE=1`` on a clean
checkout of commit eed84c0, against release 1.1 (rel10):

=============================================== ============== ==============
Figure                                          1.1 (rel10)    1.2 (rel12)
=============================================== ============== ==============
Partition setup at SS / hold at FF              +40.3 / +8.1   +40.3 / +8.7
Partition cells, cell area                      11,817,        11,991,
                                                1,905.6 um2    1,925.2 um2
Partition utilisation (floorplan check)         61.8%          61.8%
Partition power, IR drop                        109.24 mW,     109.26 mW,
                                                0.34%          0.34%
Top setup at SS / hold at FF                    +8.7 / +7.6    +8.9 / +7.6
Top cells, cell area                            59,296,        59,870,
                                                9,270.6 um2    9,340.5 um2
Top power, IR drop                              947.34 mW,     947.65 mW,
                                                1.77%          1.77%
Flat func SS setup / hold                       +20.8 / +14.5  +21.9 / +14.6
Flat func FF hold                               +4.9           +5.8
Flat shift FF hold                              +7.6           +7.6
Insertion, spine flops (limit 650 ps)           536 to 597     536 to 597
SLVT share, partition / top                     8.8% / 14.4%   8.6% / 14.3%
=============================================== ============== ==============

Both levels gave SIGNOFF PASS with the release bars (29 and 30 checks)
and every project check passed. The margins stay within 2 ps of release
1.1's at both levels and in flat timing, and flat hold at FF now meets
the 5 ps aim. The six final files of rel12's build (each level's DEF,
netlist and GDS) equal those of the working build byte for byte, and
their digests are in ``release_1.2.sha256``.

The spare cells' own figures, by the final stage's report at SS with the
timer's default activity (``reports/spares.rpt``):

================ ======= ============ ============= ==================
Level            Cells   Area (um2)   Leakage (uW)  Flops' clock (uW)
================ ======= ============ ============= ==================
``gmf_bank``     170     19.3         1.34          16.2
``foremast_gmf`` 572     69.8         4.82          105.8
================ ======= ============ ============= ==================
