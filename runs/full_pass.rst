Whole sign-off of both levels
=============================

Partition
---------

With the RTL's internal assertions gone, the whole partition sign-off
(run bank-signoff-2) passed 27 checks, and gate-level simulation now
passes from random start states. It ends OPEN on one listed item::

  FAIL  mutants   80 % (at least 85), 24 of 30 caught
  SIGNOFF OPEN gmf_bank (not signed off): 27 passed; open: mutants

Its figures repeat those of run bank-signoff-1 exactly (setup +32.5 ps
at SS, hold +12.0 ps at FF), because the layout came out byte for byte
the same.

A trial of the partition's own testbench flipped single and double bits
straight in the SRAM models' arrays, through modules bound into them.
It caught all 30 mutants. The testbench rules of sign-off do not allow a
bench to reach inside the design, so that trial was not kept, and the
six survivors stay listed. The same trial showed where the partition's
branch coverage by its design bench (83.3%) falls short. The top
testbench never keeps a write waiting at a bank head, so the three
branches of ``gmf_bank_queue.sv`` at lines 58 and 88 are reached only
by the partition's own bench.

Top level, first whole run
--------------------------

The first whole top sign-off (run top-signoff-3) passed 25 checks,
among them bench, gatesim (24 runs), coverage, mutants (27 of 30), rtl,
equiv, lvs, power and ir, and failed three::

  fail constant_output: 35 constant outputs not listed under [[allow]]: wsd_data[29], ...
  fail unread_input: 32 unread inputs not listed under [[allow]]: reg_addr[0], reg_addr[1], reg_wdata[10], ...
  fail unlisted/func: 53 crossings with no [[crossing]] entry
  fail rule/M4.S.2: 92 of 'Min. horizontal spacing between M4 : 40nm' at (363.34, 376.10) in foremast_gmf ...
  fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (185.84, 343.04)

The constant outputs are the reserved descriptor bits 63:29, and the
unread inputs are the register port's byte offset and the write data
above bit 1, which no register holds. The crossings are the register
port's four-phase handshake and the two resets. ``[[allow]]`` and
``[[crossing]]`` entries now name them, and both checks pass (run
top-cdc-1). The two reset roots, which take the asserted reset through
the cleared synchroniser, are listed as ``other`` and are taken on their
reason.

All 92 M4 markers lie inside the partitions, 63.76 um from the
partition's west edge. There a signal wire that ends at a data SRAM's pin
edge stops 36 nm short of the M4 pad of the SRAM grid's via under the
M5 strap, where the deck asks for 40 nm end to end. The router does not
flag it. M4 obstructions round every supply via pad of the partition
left that wire where it was, because it is the pin's own access. The
fix is to move that strap off the pin edge, which changes the partition's
grid and was not made in this pass. The partition's own sign-off
sampled 54 of its 270 windows and none of them held such a place. Both
DRC rules are listed in ``signoff/pending``.

Flat timing
-----------

The project's flat timing reads the top's netlist and the eight
partition netlists with the parasitics of each copy. On the routed
layout of run top-signoff-3 (run top-flat-1) it met setup in both modes
at both corners and missed hold at FF on inputs::

  timing: func FF setup wns 163.6 ps tns 0.0 ps, hold wns -5.7 ps tns -22.7 ps
  u_scheduler.u_meta_loader.word_data[4]$_DFF_P_/D  408.49  402.84  -5.65 (VIOLATED)
  u_ingress.in_data[189]$_DFF_P_/D                  404.42  401.28  -3.13 (VIOLATED)

The port budgets are taken against a register pin at the mean clock
arrival. In the flat design that mean takes in the 22,456 partition
flops, and lies earlier than the one that the top's own view finds with
the partitions as abstracts, so every input's minimum delay starts
earlier. The ECO on the routed top now repairs hold with the minimum
delay of the ``arr_``, ``wsd_`` and ``dsp_``/``meta_`` inputs taken 8 ps
early, and restores it afterwards.

=============================== ============= ============= =============
Figure                          top-flat-1    top-flat-2    top-flat-3
=============================== ============= ============= =============
Layout                          before        after         after
Parasitics                      sign-off      flow          sign-off
Flat hold, func FF              \-5.7 ps      +0.9 ps       \-1.7 ps
Failing hold endpoints, FF      10            0             9
Flat setup, func SS             +27.8 ps      +17.8 ps      +24.9 ps
Flat hold, shift FF             \-            +12.4 ps      +12.3 ps
Flow setup at SS (own timer)    +7.2 ps       +2.0 ps       +2.0 ps
=============================== ============= ============= =============

The repair closed most of the gap but not all of it. On sign-off's
parasitics, flat hold at FF still misses by up to 1.7 ps (4.3 ps in all)
at nine inputs, seven of them ``dsp_data`` bits into ``u_ingress.in_data``
and two ``meta_data`` bits into the metadata loader::

  u_ingress.in_data[196]$_DFF_P_/D                  404.53  402.83  -1.69 (VIOLATED)
  u_scheduler.u_meta_loader.word_data[8]$_DFF_P_/D  407.79  407.58  -0.21 (VIOLATED)

This is a listed miss of the project's flat timing check, which ``make
checks`` reports as a failure. A larger early offset in the repair cost
setup on the same inputs (+1.0 ps at SS with 12 ps), because their
capturing flops are clocked early and the derates narrow the window
between the setup and hold bounds.

The hold buffers that the repair put on the inputs took setup slack on
the same paths at SS. Run top-flat-1 used sign-off's parasitics of both
levels; the flow's own extraction read the same paths 3 ps better.

Top level, final whole run
--------------------------

The whole top sign-off on the repaired layout (run top-signoff-4, commit
1c51956) passed 27 checks and ends OPEN on the listed items::

  fail rule/M4.S.2: 92 of 'Min. horizontal spacing between M4 : 40nm' ... [open: ...]
  fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' [open: ...]
  fail gmf_bank: .../bank_full2/report.json says OPEN [open: listed at the block's level]
  SIGNOFF OPEN foremast_gmf (not signed off): 27 passed; open: drc, levels

=================================== ============== ==============
Figure                              top-signoff-3  top-signoff-4
=================================== ============== ==============
Setup, func SS                      +6.5 ps        +1.6 ps
Hold, func and shift FF             +7.8 ps        +5.5 ps
Static IR drop, every bank busy     2.01%          2.01%
Port-register skew                  29.7 ps        29.2 ps
Lines and branches, top bench       99.8%, 98.6%   99.8%, 98.6%
Mutants caught, all and control     90%, 90%       90%, 90%
Gate-level runs                     24 of 24       24 of 24
DRC markers judged                  93             93
=================================== ============== ==============

The input hold repair took 4.9 ps of setup at SS, which leaves the top
with little margin. The thin setup margin, the flat hold miss and the
DRC markers are the open work of the next pass. None of them has been
fixed in this one.
