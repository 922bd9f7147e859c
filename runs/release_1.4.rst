Releases 1.4 and 2.1
====================

Release 1.4 is the eight-bank block with a second change in metal on
release 1.2's top, and release 2.1 is a new layout of the four-bank
derivative. Both take one RTL change at the ports and three changes of
the constraints and checks. The partitions of both products are
unchanged.

Ports taken after the reset has taken effect
--------------------------------------------

The ``clk`` reset takes effect on the third edge after ``rst_n`` falls,
where ``rst`` rises. ``meta_ready`` and ``wsd_valid`` are gated with
``rst`` and fell at that edge, but ``dsp_ready``, ``arr_valid`` and
``arr_link_up`` come from registers that ``rst`` clears on the next edge.
With ``dsp_valid`` held high a beat was taken on the fourth edge, by an
ingress already in reset, and a credit sent in the cycle after the third
edge counted at the array and was lost in the egress.

``eco/reset_bench.patch`` judges the ports from the third edge instead of
the fourth, fails any beat, metadata word or credit taken once the reset
is in effect, and adds a ``reset_clk`` case that keeps a beat of the
panel in progress, a metadata word and credits offered for eight cycles
into the reset. On release 1.3's RTL the run fails with 11 errors::

  ERROR cycle 13388: dispatch beat taken on edge 13389, with the reset in effect
  ERROR cycle 13388: credit in cycle 13388 counts, with the reset in effect
  ERROR cycle 13388: arr_link_up high during rst_n

and on the patched RTL it passes (9,192 beats checked, 0 errors).
Sign-off's bench check on the ECO level passes 16 of 16 items, coverage 3
of 3 and mutants 2 of 2 (run eco-bench-3).

The first fix gated the three outputs with ``rst``, in metal on release
1.2's top. ``rst`` reaches the egress 250 to 300 ps after its clock edge
through its tree, and the array port's output budget leaves 464 ps, so the
gate did not fit. ``eco/reset_rtl.patch`` instead clears the three
registers with ``rst | rst_next``, where ``rst_next`` is the reset's
middle stage, the value that ``rst`` takes on the next edge. The
registers' next state has the whole cycle, and the ports change in no
other cycle. The trials ran the ECO stage on release 1.2's top in a
scratch folder, with the flow's own extraction at SS:

=========== =========================================================== ====== =======================================
Run         Change on release 1.2's top                                 Spares Worst path of the patch at SS
=========== =========================================================== ====== =======================================
reset-eco-1 NOR2 of each register's QN and the nearest ``rst`` net at     9    ``arr_valid`` output -75.7 ps, STATUS
            the port, STATUS through an inverter of the gated link             read of the link -213.6 ps
reset-eco-2 Registers cleared by the middle stage, NAND2 and inverter     12    ``dsp_ready`` D -34.9 ps (from
            at D, QN buffered once                                             ``dsp_valid``)
reset-eco-3 The same, on the B input of ``dsp_ready``'s OA21              12    -21.1 ps (from ``dsp_valid``)
reset-eco-4 NOR2 of the term's inverse, where an inverter drives it,      10    ``arr_valid`` D -3.0 ps, 583 ps slew on
            one INVx2 driving the three wires                                  the wires
reset-eco-5 A buffer every 100 um on each wire                            16    +10.6 ps
reset-eco-6 A BUFx4 beside the middle stage ahead of the wires            17    +10.5 ps, slew at most 143 ps
=========== =========================================================== ====== =======================================

Reset-eco-6 is the ECO stage as committed, and the build's ECO layout
equals it byte for byte: 17 spare cells (5 of them release 1.3's), 42
nets routed again, no rule, wiring or antenna fault. The flow reads setup
+6.2 ps at SS and hold +8.0 ps at FF for the block, and the equivalence
checker proves the netlist equal to the patched RTL in 13 s. The
derivative takes the change from the same patched copy in a new layout
(run n4-top-4): setup +12.0 ps at SS and hold +7.8 ps at FF in the flow.

Flat derate of the partitions' SRAMs
------------------------------------

The top's SDCs derated the index SRAMs by 10% but not the partitions'
SRAMs, so flat timing, which reads the top's SDC over the partitions'
netlists, timed the 80 bank SRAMs of either product at 5%. Both SDCs now
derate them wherever their views are loaded. The top's own sessions load
none: the eight-bank top rebuilt from the new SDC gives release 1.2's
layout byte for byte. The hand-off session reads the views before it
writes the top's SDC, so the written file keeps the derate.

On the new four-bank layout, with the flow's extraction (runs flat-n4-old
and flat-n4-new), the flat check reads the same figures before and after,
because no worst path passes through an SRAM, and the worst path from a
bank SRAM moves by the derate:

=============================================== ================ ================
Flat timing, four-bank layout of release 2.1    5% (former SDC)  10% (new SDC)
=============================================== ================ ================
func SS setup, block                            +15.9 ps         +15.9 ps
func SS hold, block                             +25.2 ps         +25.2 ps
func SS setup from a partition SRAM             +107.3 ps        +96.4 ps
SRAM clock to ``rd_out[24]``                    228.9 ps         239.8 ps
=============================================== ================ ================

Floorplan check and CI slack
----------------------------

The floorplan check judged the partition's utilisation against 62.0%
alone. It now fails at or below 61.7% too, and its selftest makes the
routed four-bank partition 3% taller, which the check fails at 60.06%.

CI built every level to its final layout and judged no slack. ``make
check-slack-LEVEL`` times a routed layout at SS and at FF, each corner in
a session of its own, and fails on negative setup or hold slack. On the
four-bank partition's routed layout before its ECO stage (5_3_route) it
fails with hold -21.6 ps at SS and -23.8 ps at FF. On the final layouts:

================== ============ =========== ===========
Level              SS setup     SS hold     FF hold
================== ============ =========== ===========
gmf_bank           +35.1 ps     +25.9 ps    +9.4 ps
foremast_gmf       +8.1 ps      +15.8 ps    +8.0 ps
foremast_gmf_eco   +7.9 ps      +15.8 ps    +8.0 ps
gmf_bank_n4        +32.0 ps     +18.6 ps    +10.0 ps
foremast_gmf_n4    +10.8 ps     +25.7 ps    +7.8 ps
================== ============ =========== ===========

Four-bank derivative, release 2.1
---------------------------------

Run n4-top-4 is the derivative's top built anew from the patched copy,
with the partition of release 2.0 byte for byte. Run signoff-21 is
``make signoff PRODUCT=foremast_gmf_n4 SIGNOFF_RECORD=1`` on the working
build, whose files that the run read equal commit 9d80fa2's (98 minutes):
``gmf_bank_n4`` SIGNOFF PASS (27 checks), ``foremast_gmf_n4`` SIGNOFF
PASS (29 checks), 13 of its 14 steps passed, and the budget check failed
as ``signoff/pending`` lists it. The hand-off SDCs of the top carry the
derate of ``fakeram_256x128`` and ``fakeram_256x64``.

======================================= ========================== ==========================
Figure                                  Release 2.0 (rel20)        Release 2.1 (signoff-21)
======================================= ========================== ==========================
Partition, sign-off                     +30.0 ps setup, +6.2 hold  the same layout and figures
Top, sign-off setup at SS               +5.2 ps                    +10.0 ps
Top, sign-off hold at FF                +3.9 ps                    +6.7 ps
Flat func SS, setup and hold            +7.7 ps, +14.2 ps          +16.0 ps, +19.8 ps
Flat func FF hold                       +3.9 ps                    +6.7 ps
Flat shift SS setup                     +544.4 ps                  +547.2 ps
Flat func SS from a partition SRAM      not reported (5%)          +91.3 ps (10%)
Port budgets at SS                      35 of 36 (request of       34 of 36 (response minimum
                                        ``g_bank[0]`` 449.0 ps     of ``g_bank[0]`` -21.0 ps,
                                        against 415 ps)            ``g_bank[2]`` -23.2 ps,
                                                                   against -10 ps)
Insertion, largest                      537.7 ps                   535.7 ps
Top to partition pins                   291.5 to 295.5 ps          274.2 to 300.7 ps
Static IR drop, top                     1.56%                      1.56%
SLVT share, top                         6.6%                       6.7%
Top cell area (sign-off)                7,885 um2                  8,001 um2
Top spare cells                         594                        616
Top mutants                             29 of 30, 19 of 20         29 of 30, 19 of 20
======================================= ========================== ==========================

Release 2.1 is not signed off: the budget check still fails, on another
group than in release 2.0, because the rebuilt top's tree reaches the
partition pins at other times (``derivative.rst``). No ``--release`` run
was made.

Eight-bank block, release 1.4
-----------------------------

Run signoff-14 is the eight-bank ``make signoff SIGNOFF_RECORD=1`` on the
working build of commit 1109c6b. The base's stages, rebuilt from the new
constraints, equal release 1.2's digests, and the ECO stage's layout
equals run reset-eco-6. ``make signoff`` ran the partition's and release
1.2's top's sign-off runs and stopped once the top had passed; its
remaining steps then ran by hand as ``scripts/signoff.sh`` runs them, the
ECO level's sign-off beside the checks on release 1.2's layouts. Every
level gave SIGNOFF PASS: ``gmf_bank`` 28 checks, ``foremast_gmf`` 29 and
``foremast_gmf_eco`` 31 (frozen: placement, pins, clock tree, base layers
and V7 to M9 unchanged, 42 nets rerouted against the goal of 42).

======================================= ========================== ==========================
Figure                                  Release 1.3 (rel13)        Release 1.4 (signoff-14)
======================================= ========================== ==========================
Partition, sign-off                     +40.3 ps setup, +8.7 hold  the same layout and figures
Patched top, sign-off setup at SS       +7.6 ps                    +9.0 ps
Patched top, sign-off hold at FF        +7.6 ps                    +7.6 ps
Flat func SS, setup and hold            +20.6 ps, +14.6 ps         +20.5 ps, +14.6 ps
Flat func FF hold                       +5.9 ps                    +5.4 ps
Flat shift SS setup, shift FF hold      +407.8 ps, +7.6 ps         +407.8 ps, +7.6 ps
Flat func SS from a partition SRAM      not reported (5%)          +203.6 ps (10%)
Spare cells taken, nets rerouted        5, 14                      17, 42
Patched top mutants                     28 of 30, 19 of 20         28 of 30, 18 of 20
======================================= ========================== ==========================

With the former SDC the same patched layout reads +214.5 ps from a
partition SRAM at func SS and the same block figures (run flat-8-old), so
the derate costs those paths 10.9 ps and leaves the block's worst paths
as they were.

Release run of release 1.4
--------------------------

Run rel14 is ``make signoff SIGNOFF_RELEASE=1`` on a clean checkout of
commit dc9de2f, whose inputs equal those of release 1.4's commit 1109c6b
(the commits between them add records), from 10:47 to 13:51::

  signoff: done  gmf_bank (263 s): SIGNOFF PASS gmf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: done  foremast_gmf (3319 s): SIGNOFF PASS foremast_gmf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: done  foremast_gmf_eco (4096 s): SIGNOFF PASS foremast_gmf_eco: 31 passed; not applicable: lock, antenna, rebuilt
  budgets: pass  func SS all 72 groups inside the partition's budgets
  signoff: PASS  every level and check at 13:51:20

Every level ran with the release bars, and each record check passed
against signoff-14's figures. The lock check reads not applicable in the
checkout's folder, which has no locked copies beside it. The ECO stage
found the rebuilt base equal to release 1.2's digests, and the ECO's
final DEF, netlist and GDS equal ``release_1.4.sha256``. All 22 steps
passed, the hand-off views included, and the figures of the table above
came out the same.
