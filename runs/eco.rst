Metal-only change, release 1.3
==============================

Release 1.3 makes one functional change on release 1.2's top in the
metal layers alone, with the spare cells of release 1.2. The partition is
untouched.

The change
----------

The change request comes from the interface specification's table of
meeting requests (``doc/interface.rst``, Meeting requests and Revisions):

- An ``ECC_INJECT`` write made on the clk edge that accepts a dispatch
  beat while another mode is pending was lost, since the beat's taken flag
  cleared the register one cycle later. In revision 2 the new mode stays
  pending and goes with the next accepted beat, which may be the one
  accepted on the next edge.
- The ``ID`` version field [15:8] goes from 1 to 2.

``eco/rtl.patch`` adds a mark register (``u_reg_file.inject_written``)
that is high for one cycle after an ``ECC_INJECT`` write, and the taken
flag's clear in the register file and its mask in the ingress act only
while the mark is low. ``eco/bench.patch`` was written from the
specification alone, without the RTL patch: it expects version 2 and adds
16 meeting cases to the ``ecc`` run (write one edge before, on and one
edge after the acceptance, beat held at the port and not, mode pending
and not, and the next beat on the very next edge). On release 1.2's RTL
the ``ecc`` run fails with 17 errors, all in the four on-edge cases with a
mode pending, and ``regs``, ``reset_clk`` and ``reset_reg`` fail on the
ID; on the patched RTL all twelve runs pass, in 2.8 s in Verilator.
Release 1.3 (run rel13) was signed off with these cases.

After release 1.3 the bench patch gained 19 more cases, again written from
the specification alone: a beat held by the port's own back-pressure
(a reader panel stopped before its last read by credits held back, and
five writes that fill the input register and the four FIFO entries,
checked to be taken before the held beat), and other pairs of pending
and written mode (1 over 2, 0 and 3 over a pending mode, 3 one edge
before). The reference model needed no change.

========================================= ======== ==================================
Cases of the ``ecc`` run                  Number   On release 1.2's RTL
========================================= ======== ==================================
Held for the header or not, 2 written     16       4 fail (on the edge, 1 pending)
Held by back-pressure, 2 written           6       1 fails (on the edge, 1 pending)
Other pairs, held in any of the three     13       4 fail (1 written over a pending
ways or not                                        2 on the edge)
========================================= ======== ==================================

On release 1.2's RTL the ``ecc`` run then fails with 31 errors in exactly
those nine cases, for example::

  write on the acceptance edge, beat held by a full port, mode 1 pending, mode 2 written:
  ECC_INJECT after the meeting reads 00000000, expected 00000002

and all 35 pass on the patched RTL, where the ``ecc`` run takes 19 us of
simulated time instead of 11. Sign-off's bench, gate-level, coverage and
mutant checks on the ECO level with the new patch are run eco-bench-2.

The patch in metal
------------------

``flow/foremast_gmf_eco/edit.tcl`` finds by query, on release 1.2's final
top database:

- the taken flag ``u_ingress.ecc_inject_taken`` and its three functional
  readers (the register file's hold term and the ingress's two mask
  gates),
- the ``ECC_INJECT`` write enable, as the input behind the inverter on
  that hold term (net ``net15825``),
- bit 8's read AND, and on it the one input whose fan-in holds the access
  address alone (the inverted ID select, net ``_18074_``), and bit 9's
  read AND and multiplexer.

It then connects five spare cells:

===================================== =========== ============================== =========================================
Spare cell                            Kind        Distance from its place        Use
===================================== =========== ============================== =========================================
``spare_loader_0_flop0``              SDFHx1      35.9 um                        mark register, D on the write enable
``spare_loader_0_inv10``              INVx1       14.4 um                        taken flag from the flag's QN
``spare_loader_0_nand21``             NAND2x1     24.0 um                        taken and not marked, inverted, in place
                                                                                 of the flag's QN at its three readers
``spare_reg_frontend_0_tiehi0``       TIEHIx1     22.5 um                        bit 8's ID input tied high
``spare_reg_frontend_0_nand21``       NAND2x1     12.9 um                        bit 9 set by the inverted ID select
===================================== =========== ============================== =========================================

The mark flop is already clocked from ``clk`` through the tree and stands
in its scan chain, so it needed neither. The inverter that drove bit 9's
multiplexer stays in place with its output open.

Fourteen nets changed: the five new outputs, the taken flag's QN, the write
enable, the mark flop's QN, bit 9's AND output and the old inverter's
output, the inverted ID select, and the four tie nets that lost pins. In
a scratch session started from the edited DEF, the wiring of every other
net (64,261 nets, 1,531,675 shapes, clock nets included) was made special
wiring, which the router never moves, and only the 14 nets were routed
(0 violations, 9 s). Their wiring was spliced into the edited layout, and
every other net's DEF entry stays byte for byte release 1.2's. The
changed wiring lies on M1 to M7 and their vias; M8, M9 and the base
layers are unchanged. No cell was added, moved or removed.

Before the edit, the stage compares the rebuilt base with release 1.2's
digests (``release_1.2.sha256``) and stops when they differ: with one
digest altered it stopped with "the base differs from release 1.2's
digests", and sign-off's fault ``changed_base`` plants the same damage.

Spares left at the top: 51 of 52 flops, 51 of 52 INVx1, 50 of 52 NAND2x1,
25 of 26 TIEHIx1, and every other kind whole. The partition keeps all 170.

Timing of the patched paths
---------------------------

By the ECO stage's extraction (``reports/6_final_patch.rpt``), the
worst paths through the five spare cells:

=============================== ====================================== ============ ==========
Spare cell                      Worst endpoint                         Setup, SS    Hold, FF
=============================== ====================================== ============ ==========
mark flop                       ``u_ingress.in_inject[1]`` /           +378.4 ps    +20.8 ps
                                ``u_ingress.beats[21]/SI`` (scan)
inverter and NAND2 (taken)      ``u_ingress.in_inject[0]``             +128.2 ps    +56.5 ps
NAND2 (bit 9)                   ``u_reg_file.read_data[9]``            +149.2 ps    +70.8 ps
=============================== ====================================== ============ ==========

Sign-off
--------

Run rel13 is release 1.3's ``make signoff SIGNOFF_RELEASE=1`` on a clean
checkout of commit 6c69282 (2 h 42 min): ``gmf_bank`` SIGNOFF PASS (29
checks), release 1.2's ``foremast_gmf`` SIGNOFF PASS (30 checks), the
ECO stage (the rebuilt base equal to release 1.2's digests; 5 spare
cells, 14 nets), ``foremast_gmf_eco`` SIGNOFF PASS with the release bars
(32 checks: its record check now compares the 25 figures that
eco-signoff-2 wrote), every project check on both tops, and the hand-off
views. Its log ends::

  signoff: done  foremast_gmf_eco (3612 s): SIGNOFF PASS foremast_gmf_eco: 32 passed; not applicable: antenna, rebuilt
  timing: pass  func SS no negative slack (setup 20.6 ps, hold 14.6 ps)
  timing: pass  func FF no negative slack (setup 159.3 ps, hold 5.9 ps)
  signoff: PASS  every level and check at 13:54:06

``runs/release_1.3.sha256`` (``make release-digests RELEASE=1.3`` on that
build) holds the partition's final DEF, netlist and GDS, equal to release
1.2's digests, and the ECO's, equal to those of the working build below.

Run eco-signoff-2 is ``signoff run signoff/foremast_gmf_eco.toml
--record`` on the working build of commit b642fa0, whose base layouts
equal release 1.2's digests: SIGNOFF PASS, 31 checks passed (antenna,
rebuilt and record not applicable). Its first run, eco-signoff-1, failed
only its levels check, since the partition had no sign-off run of its own
in that build, and it counted no partition power (73.5 mW); the record
run record-12-bank then gave the partition its run. The project's checks
on the patched layout (``make checks`` with ``CHECKS_DIR_foremast_gmf`` on
the ECO's folder and sign-off's parasitics, run eco-checks-1) all passed.

=================================== ================== ==================
Figure                              Release 1.2 top    Release 1.3 ECO
                                    (rel12, rel13)     (eco-signoff-2,
                                                       rel13)
=================================== ================== ==================
Setup at SS / hold at FF            +8.9 / +7.6 ps     +7.6 / +7.6 ps
Flat func SS setup / hold           +21.9 / +14.6 ps   +20.6 / +14.6 ps
Flat func FF hold                   +5.8 ps            +5.9 ps
Flat shift SS setup / FF hold       +407.8 / +7.6 ps   +407.8 / +7.6 ps
Insertion, spine flops              536 to 597 ps      536 to 597 ps
Cell area, power                    9,340.5 um2,       9,340.5 um2,
                                    947.65 mW          947.65 mW
IR drop VDD / VSS                   0.98% / 1.77%      0.98% / 1.77%
Frozen items (base layers,          \-                 0 changes each
placement, pins, pin order,
outline, clock tree, V7 to M9)
Rerouted nets (goal 14)             \-                 14
Equivalence                         with the RTL       with the patched
                                                       RTL's synthesis
                                                       (13,016 registers)
Scan chains, reset, bank latency    pass               pass
=================================== ================== ==================

The top's setup margin falls by 1.3 ps. Its worst path is the one of
release 1.2, from ``dsp_valid`` to the enable of the ingress's clock
gate, which passes through none of the five spare cells (their paths
keep 128 ps of setup or more). Every gate delay on it is the same in
both sign-off reports; the 1.3 ps is in its input delay. The port
budgets count from the register whose clock arrival, midway between
early and late, lies nearest the mean of all clk registers, and sign-off
took ``u_ingress.g_entry[2].stored_data[206]`` (late arrival 555.5 ps)
for release 1.2 and ``g_lane[1].u_lane.row0_data[298]`` (556.9 ps) for
the ECO. The ECO's wiring changed the extracted capacitance of 689 nets
(the 14 rerouted and their neighbours; by the two SS SPEF files, at most
12.5 fF on a rerouted net and 0.43 fF on a clock net). A stand-alone
timing run of both layouts at SS with the same SDC (runs arr-base and
arr-eco, OpenSTA, not sign-off) shows the mechanism: the mean moves by
0.0004 ps, the two registers above lie 0.0002 ps apart by that midway
arrival, and the chosen register changes, which moves every clk port
budget by the late arrivals' difference (0.13 ps in that run, 1.4 ps in
sign-off's). Sign-off's
fault ``changed_base`` passed: with one byte added to the top's DEF in a
copy of the project, ``make eco-check-base`` exited 2 and printed that
the base differs from release 1.2.

Misses and weak points
----------------------

- The equivalence checker's own proof of the ECO netlist against the
  patched RTL gave no answer (exit 2) while the taken spare flop kept its
  spare's name: it pairs registers by name, and found no partner for the
  new mark register with the patched synthesis's or release 1.2's stages
  as hints (83 s and 74 s), nor with both resets named (30 min). The
  check now names that one instance after the register in the copy that
  it compares, and with the patched synthesis's stages as hints the
  checker proves the netlist equal (run eqx-2, exit 0); release 1.2's
  stages with the renamed copy (eqx-1) and the patched stages without it
  (eqx-3) still give exit 2. The netlist itself keeps the spare's name.
- Sign-off's frozen check gives ``cells_added`` as 1 while its
  base-layer, placement and clock-tree items find no change. The two
  final DEFs have the same 456,651 component lines, the two netlists the
  same 59,881 instances, and the two GDS files the same cell instances
  but for 16 more via instances in the ECO's (3 V1, 4 V2, 8 V3, 1 V4).
  The one cell that changed role is the mark flop, whose D went from a
  tie to logic; that this is what the figure counts was not confirmed,
  since the check's method was not read.
- The port budgets' reference register flips between registers whose
  midway clock arrivals lie within a femtosecond of each other, so any
  small change of extraction can move every clk port budget by a few ps
  (1.4 ps in this ECO).
- Sign-off's drc check finds no violation, but of the markers in the 15
  rules that it does not judge, because the kit's stock blocks break
  them too, the ECO has one more than release 1.2 (V5.M6.AUX.2, 61,856
  against 61,855; 607,110 in all): at (181.836, 47.120) um, the M5 to M6
  via of the rerouted write-enable net ``net15825`` (run rel13).
- A write of 0 or 3 on the accepting edge with a mode pending gives the
  same outcome in both revisions, so those cases check only that the old
  mode goes with the accepted beat. No back-pressure case has the next
  beat on the very next edge, since the interface does not promise
  back-to-back acceptance while the port drains. Whether a written 3
  reads back as 3 or 0 is not in the register map; the bench expects 0,
  as release 1.2's bench does.
