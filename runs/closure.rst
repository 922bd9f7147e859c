Closure runs
============

These runs follow the whole sign-off of ``full_pass.rst``. Each class of
miss that it left is taken in turn below, with its cause, its fix and the
runs that decided it. Run closure-1 is ``make signoff`` on a clean
checkout of commit a951284: it passed 10 of its 14 steps, and failed on
the partition's sign-off (hold in shift mode, fixed since), the top's
sign-off (IR drop, V0.M1.AUX.3 and the partition's failed run), flat hold
at FF (-0.3 ps at one input) and the budget check. Run bank-signoff-3 is
the partition's whole sign-off on a clean checkout of commit c67a386,
with ``--record``, and gave SIGNOFF PASS; its ``--release`` run on the
same build passed too. Run top-signoff-5 is the top's whole sign-off on
a clean checkout of commit 87e4a2e, whose layout differs from
closure-1's by the wider M9 straps.

Run closure-2 is ``make signoff`` on a clean checkout of commit 7dd8411,
after the fixes below. It passed 12 of its 14 steps. The partition's
sign-off gave SIGNOFF PASS, and the top's SIGNOFF OPEN, with 29 checks
passed and drc open on four V0.M1.AUX.3 markers, the one listed rule.
The budget check failed on the listed maxima, and every other check
passed, flat timing among them. Its layouts are the same, byte for byte,
as those of the scratch run top-grid-2 (top DEF 49e4df8c, partition DEF
16ef02c8, the partition's as in bank-signoff-3).

::

  signoff: done  gmf_bank (301 s): SIGNOFF PASS gmf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: done  foremast_gmf (3458 s): SIGNOFF OPEN foremast_gmf (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  OPEN  drc          3 of 4 items passed, 3450 s
          fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (192.32, 311.72) in foremast_gmf, (171.55, 222.07) in foremast_gmf, (183.93, 226.12) in foremast_gmf and 1 more
  PASS  ir           2 of 2 items passed, 1591 s
  timing: pass  func FF no negative slack (setup 153.9 ps, hold 1.4 ps)
  budgets: FAIL  func SS 12 of 56 groups outside the partition's budgets
  signoff: FAIL  2 of 14 levels and steps did not pass, at 07:41:34

Partition mutants and its design bench
--------------------------------------

The six surviving mutants of run bank-signoff-2 changed the correction
of data bits 2 to 63, which no run ever corrected, because
``ECC_INJECT`` stores only the syndromes of bit 0 and of bits 0 and 1.
The SRAM simulation models now take an upset from a small package beside
them (``sim/models/gmf_sram_upset.sv``): a bench sets a row and a bit
mask, and every model of that width flips those bits in its array at the
next clock edge, until the row is written again. Sign-off's bench check
reads this as no reach into the design (``bench/inside: 0 places``).

The partition's own bench is now its design bench. Its upset run puts a
single error at each of the 64 data and 8 check bits of every word of a
row in both sets, and double errors across data and check bits, each
against the reference model. Its workload run keeps both sets of SRAMs
busy. The top's ecc run reads upsets back through the gather path and
compares ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE`` and ``ECC_LAST_ERROR``
with the model.

=========================== ================= =================
Figure                      bank-signoff-2    bank-signoff-3
=========================== ================= =================
Mutants caught              24 of 30          30 of 30
Control mutants caught      \-                20 of 20
Lines, design bench alone   97.5%             100%
Branches, design bench      83.3%             100%
=========================== ================= =================

The top catches 28 of 30 (run top-signoff-5). Three of the four
survivors of the top bench need a write held at a bank head, which the
spine never lets a write meet, and the partition's bench catches them.

Partition port budgets
----------------------

Every minimum input budget of the partition was 0, so its flow held its
inputs against any arrival after the mean clock edge. ``make
check-budgets`` measures on the flat layout what the spine's stations
deliver to each port group of every copy. On the layouts of run
top-signoff-4 (run top-budgets-1, flow extraction) the shortest delivery
at FF was 72.6 ps for the request, 85.8 ps for the write and 70.9 ps for
the reset. The new minima are those less 25 ps (45, 60 and 45 ps), and
the response lanes ask for the data to be held 16 ps past the
partition's late mean, which a -10 ps output minimum covers. The shift
mode takes the same minima: closure-1 gave it 0 and missed hold in shift
at 523 write inputs by 29 ps.

============================ =================== ===================
Figure                       bank-signoff-2      bank-signoff-3
============================ =================== ===================
Hold buffers                 4,663               1,716
Cells (flow count)           16,578              13,318
Cell area                    2,289 um2           2,031 um2
Utilisation (own check)      61.5%               61.5%
Outline                      142.128 x 172.8 um  139.536 x 172.8 um
Die area                     24,560 um2          24,112 um2
Setup at SS (sign-off)       +32.5 ps            +67.5 ps
Hold at FF (sign-off)        +12.0 ps            +12.0 ps
Power (own workload)         97.9 mW             109.6 mW
============================ =================== ===================

The first rebuild with the new minima came to 60.9%, so the width was
narrowed by six steps of the 0.432 um macro grid. Most of the hold buffers
left sit at the SRAM inputs, whose own hold need the budgets do not
change. The power figure rises because the partition's own workload run
keeps every SRAM busy, where the top bench's run left them partly idle.

The maxima were not raised. The top's broadcast write bus reaches the far
copies up to 100 ps after the 360 ps write budget, and the response
stations ask up to 76 ps more than the 380 ps response budget (run
g-top-1). Budgets of 420 to 440 ps for the write and 410 to 420 ps for
the response were tried on the partition (runs g-bank-2 to g-bank-9):
the write clock gate's enable, clocked about 180 ps ahead of the
registers, missed by 19 ps at 440 ps, and the response ports, which carry
hold buffers for the response minimum, missed by 8 to 28 ps. One of those
builds also put the partition's tree 12 ps over its 250 ps share, and
another left 1,305 M1 spacing faults after the ECO's reroute. Flat setup
closes on both groups, so the miss is of the budget, not of a path, and
it stays listed under ``check-budgets``.

DRC M4.S.2 inside the partitions
--------------------------------

The data SRAM of column 0 in each set has its pins facing east, and a VDD
M5 strap of the partition grid runs along that pin edge. Its M4-M5 vias
put an M4 pad 36 nm from the end of every wire at the pins, where the
deck asks 40 nm end to end. The grid script now finds each SRAM's signal
pin span by query and removes the strap vias whose M4 pad comes within
48 nm (one M4 pitch) of it. Each data0 SRAM loses 108 vias, the other
eight none, and every bar keeps its vias to the other straps. The kit
deck run over every SRAM pin edge of the partition found 132 markers of
M4.S.2 before and none after. Run closure-1 found no M4.S.2 marker in the
top's sampled windows, against 92 in run top-signoff-4.

DRC V0.M1.AUX.3 in the spine
----------------------------

The marker of run top-signoff-4 lies under pin A2 of an OAI21x1 in the
spine. That pin holds its V0 in a horizontal M1 bar 3 nm off the M1
tracks. The router came down to M1 across the bar and filled the 7 nm
notches beside it, so M1 covers the V0 on all four sides, which the deck
flags and the router takes as legal. The kit cell alone passes the deck.
Run closure-1 shows three such markers in the sampled windows, at AOI21x1
and OAI21x1 A2 pins. Two fixes were tried and neither was kept: routing
the top from M2 up closed the route stage but left 191 violations after
the ECO's full reroute, and a check that finds such nets and routes them
again with other seeds cleared one net in one build but left two in
another. A third attempt barred both cells from the spine's synthesis
and layout. The netlist then had neither cell, but its dispatch inputs
lost their timing window: in run top-nocell-1 sign-off read hold at FF
0.3 ps short at ``dsp_valid`` into ``u_ingress.dsp_ready``, whose setup
left no room for a hold buffer, and with the per-corner references below
(run top-nocell-2) the flow's final timing read setup 12.4 ps short at
SS at the dispatch inputs. The cells were kept. After
three attempts the rule stays listed with its cause.

Flat hold at FF and the top's setup margin
------------------------------------------

Run top-flat-3 missed hold at FF by 1.7 ps at nine dispatch and metadata
inputs. Flat timing counts the input budgets from the mean clock arrival
at every register of the block, and the partitions' registers came about
35 ps ahead of the spine's at SS, so the flat mean lay 15 ps ahead of the
spine's own at FF. The input flops were aimed 15 ps ahead of the tree
(run g-top-2), but the tree builder then clocked the ingress clock gate
early too, and its enable missed setup by 56 ps, so that was taken back.
The partition built to the new budgets clocks its registers later inside
(225 ps mean against 208 ps), which moves the flat mean towards the
spine's. On the layouts of run top-signoff-5 with its extraction (run
top-checks-2) flat hold at FF reads -0.9 ps (TNS -2.2 ps) at four
``dsp_valid`` paths into the ingress counters, against -1.7 ps at nine
inputs before; it stays listed under ``check-timing``.

The top's worst setup paths at SS are the inputs: ``dsp_valid`` into
the ingress counters and ``dsp_data`` into ``u_ingress.in_data``, then
``meta_data`` into the metadata loader and ``wsd_ready``:

::

  2.0 dsp_valid -> u_ingress.accept_remaining[7]$_DFFE_PP_
 10.9 meta_data[15] -> u_scheduler.u_meta_loader.word_data[15]$_DFF_P_
 11.1 wsd_ready -> u_scheduler.u_wsd_sequencer.offered$_DFFE_PP_
 11.2 dsp_data[375] -> u_ingress.in_data[375]$_DFF_P_

Their input delay counts from the reference register's late arrival
(579 ps at SS) while the capturing flop is clocked at its early one (497
ps), and at FF the same inputs need about 64 ps of path for hold, which
the hold buffers give at 2.3 times that delay at SS. The 5% derate on
some 550 ps of insertion delay is thus taken twice out of each input's
window. The ECO repaired setup to 10 ps in hand, but its reroute took some of it
back: the final layout of run top-signoff-5 read -3.1 ps by the flow's
own timer and -3.0 ps in sign-off, at one response path from copy 7 into
the far lane register, where closure-1's layout had passed.

Two causes were found and fixed. First, the repair stopped early: the
port paths, which are bound by their hold buffers, were most of its
violators, and the response path got only the 10 ps margin, of which the
reroute took 6 ps. The ECO now repairs the paths inside the block to
20 ps with the array, descriptor and dispatch port paths set aside, and
then every path to 10 ps. On the routed layout of top-signoff-5 this took
the inner paths from +2.2 ps to +15.9 ps after the reroute, for 216
buffers. Second, the flow and sign-off chose different reference
registers for the port budgets. Sign-off times each corner alone and
takes the register nearest that corner's mean clock arrival, while the
flow timed both corners in one session against the register nearest the
mean at both. On one layout the flow read hold at FF 9.3 ps short at
``dsp_ready`` where sign-off read 0.3 ps short. In the flow the SDC now
counts the maxima from the slow corner's register and the minima from
the fast corner's (``flow/foremast_gmf/references.tcl``); sign-off reads
it as before. A second hold pass with 4 ps in hand follows the flat
reference's pass.

Flat timing had another fault of its own. Its scripts took a clock net of
more than 64 registers to mean that no tree was built, and timed with
ideal clocks. The layout of run top-grid-2 has a leaf of 65 registers,
and flat timing then passed with 57 ps of setup. The bound is now 500
registers.

============================== ============== ============== ==============
Figure                         top-signoff-5  top-grid-2     closure-2
============================== ============== ============== ==============
Setup at SS, sign-off          -3.0 ps        +7.0 ps        +7.0 ps
Hold at FF, sign-off           +9.3 ps        +10.8 ps       +10.8 ps
Setup at SS, flow's timer      -3.1 ps        +4.4 ps        +4.4 ps
Hold at FF, flow's timer       +11.3 ps       +11.1 ps       +11.1 ps
Flat setup at SS               +1.7 ps        +17.2 ps       +21.8 ps
Flat hold at FF                -0.9 ps        +2.0 ps        +1.4 ps
Cells (flow count)             76,236         73,093         73,093
============================== ============== ============== ==============

The flat figures of top-signoff-5 come from run top-checks-2 and those
of closure-2 from its own check step, both with sign-off's extraction,
and those of top-grid-2 from the flow's extraction. Flat hold at FF is
met, so ``check-timing`` leaves the pending list. The worst setup paths at SS are now the
dispatch and metadata inputs (+7.0 ps at ``dsp_data[487]``), so the 10 ps
aim is still not reached at the top; the input window above limits it.

Insertion delay
---------------

The arrival at the partition clock pins, late at SS, by the flow's own
report of each final layout:

============ ============== ============== ============== ==============
Pin          top-final-3    closure-1      top-signoff-5  closure-2
============ ============== ============== ============== ==============
g_bank[0]    331.0          329.9          331.1          283.0
g_bank[1]    330.6          315.9          317.6          287.7
g_bank[2]    345.3          318.2          320.4          296.2
g_bank[3]    347.0          327.8          330.1          304.1
g_bank[4]    330.8          329.8          331.0          282.5
g_bank[5]    333.2          314.2          315.8          283.9
g_bank[6]    342.1          317.2          319.4          304.7
g_bank[7]    348.0          332.0          334.5          285.5
============ ============== ============== ============== ==============

The largest arrival at any flop or SRAM clock pin across both levels is
552.8 ps at a spine flop in run closure-2 (limit 650 ps), and the
partitions' own share reads 152 to 229 ps (limit 250 ps).

No build put a pin over 360 ps, so the top's tree is still the tree
builder's.

Top IR drop
-----------

Run closure-1 read 2.58% of static drop on VSS at the top (limit 2.5%)
against 2.01% in run top-signoff-4, with VDD within its limit. Each copy
now counts with the power of the partition's own workload run (109.6 mW
against 97.9 mW). Widening the M9 straps under the bumps from 1.6 to 3 um
brought VSS to 2.51% (run top-signoff-5), at the same place inside copy
5:

::

  fail drop/VSS: 2.5087 % (at most 2.5), 17.6 mV at g_bank[5].u_bank (131.532, 443.171)

The currents of that run show where the drop arises. Each copy's 157 mA
enters the grid through 416 M6-M7 vias spread over the partition, and
the largest currents run in M8, which carries them sideways to the
nearest bump column of their supply. For VSS that column lies 40 um from
the die's east and west edges, where VDD has a column at 12 um, and
a hand estimate for 40 um of 1.6 um M8 at 0.4 ohm a square gives about
14 mV at that run's current density. M8 now has 2 um straps 1 um apart (6 um pitch against
10 um), which doubles its conductance. The 3 um M9 straps broke the kit's
2 um maximum width, which the deck as written flags only beyond 4 um, so
M9 went back to 2 um straps.

============== ============== ============== ==============
Rail           top-signoff-5  top-grid-2     closure-2
============== ============== ============== ==============
VSS            2.51%          1.92%          1.92%
VDD            1.32%          1.14%          1.14%
============== ============== ============== ==============

The partition's own drop is 0.41% on VSS and 0.39% on VDD (runs
bank-signoff-3 and closure-2, limit 0.5%), so the two levels sum to
2.33% against 3%.

After release 1.0
-----------------

These runs follow commit 8fc4c3f. None is a whole ``make signoff``: the
one started on a clean checkout of commit 3930693 was stopped in the
partition's flow for want of time. Runs bank-signoff-4, top-slack-1 and
top-checks-4 read one build made in a scratch checkout whose flow,
constraints and sign-off files equal those of commit c348017; runs
top-pins-1 and bank-budgets-1 read earlier scratch builds.

Flat shift timing behind clock gates. The flat sessions read the shift
mode's constraints, which hold ``test_mode`` and with it every clock
gate's test enable at 1, and the timer passes no clock edge through a gate
so held. On closure-2's layouts:

::

  before: unclocked 31082 of 35422
  flat: shift FF 61 clock gates held open by their test enable, 35422 of 35422 register clock pins clocked
  timing: pass  shift FF no negative slack (setup 610.2 ps, hold 10.8 ps)

Shift SS now reads setup +520.0 ps and hold +26.7 ps, func is unchanged
(run top-checks-3, commit 0b5f659). The budget check in shift then times
the response and scan output groups, which it had read as having no path.

V0.M1.AUX.3 (class D, fourth attempt). The four markers of closure-2 sit
at AO21x1 A1, OR2x2 B (twice) and AOI21x1 A2. At the first, the pin's arm
ends at x = 192.307 um, 5 nm short of an M1 track; the router put a V1
above the arm and an M1 stub from it down the track, across the arm's end
and over the cell's V0 at 192.312, which the arm's last 5 nm then enclose
from the fourth side. Held inside their M1 pins, the V1s need no stub. A
top rebuilt so, its other settings those of closure-2 (run top-pins-1),
routed with no router violation, read 0 such V0s in a scratch check of
the whole die that found closure-2's four, and sign-off's DRC of it
passed every judged rule in 639 windows, failing only because the pending
row had nothing under it. A partition built with the new budgets and the
old pin access had one marker of the same rule (run bank-budgets-1), so
the partition routes the same way.

Partition budget maxima (class G). Splitting the groups on closure-2's
layouts (run top-budgets-2) showed the write valid bit delivered by
302 ps, the write bus by 457 ps, the response data by 441 ps and the
flags by 318 ps; the new maxima are in ``doc/integration.rst``. Results:

================================ ================ ================ ================
Figure                           closure-2        bank-signoff-4   top-slack-1
                                                  top-checks-4
================================ ================ ================ ================
Partition setup, SS (sign-off)   +67.5 ps         +32.5 ps         \-
Partition hold, FF (sign-off)    +12.0 ps         +11.5 ps         \-
Partition cell area              2,031 um2        1,991 um2        \-
Top setup, SS (sign-off)         +7.0 ps          \-               +2.0 ps
Top hold, FF (sign-off)          +10.8 ps         \-               +9.1 ps
Budget groups missed, func SS    12 of 56         1 of 72          \-
================================ ================ ================ ================

Run top-checks-4 is the budget check alone, in both modes at SS and FF;
its flat timing was stopped unfinished when the session ended. Its one
miss is the response data of copy 7 at SS in func, 470.4 ps against
450 ps and the 20 ps setup uncertainty, 0.4 ps over; shift passes at
both corners. The top's
flow read its final setup at -7.2 ps at the dispatch inputs, whose
capturing flops it clocks 76 ps before the reference register; sign-off
read +2.0 ps there.

Closing runs
------------

Run rel5 is ``make signoff`` on a clean checkout of commit 1cf80eb, the
first whole sign-off since release 1.0. The partition, rebuilt at the
490 ps response budget, passed every judged check but the record check,
since its cell area fell 2.5% and its wire 3.6% from the recorded
figures; run bank-record-5 (``--only placement,routing,power,slack,size,
constrained,exceptions --record`` on that build) recorded them again in
commit 2d096c5. The top failed one electrical item and the levels check,
which follows the partition's verdict:

::

  fail slew/func/SS: rebuffer11057/A 0.3258 ns (at most 0.32)

The net is a write bus net that the ECO buffered in the spine. The ECO's
repair read 183 ps of slew on it from the placement estimate, the global
route's estimate 168 ps, and the flow's extraction of the routed wire
339 ps: its route jogs on M2 to M4 beside the partitions. A faster
threshold voltage for the driver alone gave 331 ps. The ECO now repairs
slew and capacitance on the extracted routes, in rounds (review row R28).

Rel5's top read +3.1 ps of setup at SS in sign-off and +6.9 ps of hold
at FF. The flow's timer read the dispatch inputs' setup at -7 to +3 ps,
while the same paths held 33 to 42 ps of hold at FF behind four to six
hold buffers each: the repairs of the tree and global-route stages pad
every endpoint that meets hold narrowly (the repair's log counted 1,142
such endpoints and 2,740 buffers in one pass), and about 20,600 of the
top's cells were hold buffers. In its first round the ECO now takes hold
buffers out of the port inputs' paths under 20 ps of setup, one at a
time from the endpoint, while the worst hold through each stays at 20 ps,
and repairs hold again with a margin just under zero (review row R29).
Run top-eco-2 ran the new ECO on rel5's routed database in a scratch
tree: 154 buffers out, one slew repair in each of the first two rounds,
none in the third, and sign-off's slack and electrical checks passed.

Run rel6 is ``make signoff`` on a clean checkout of commit eeb8e1d, and
its layouts equal top-eco-2's figures. Every level and check passed:

::

  signoff: done  gmf_bank (273 s): SIGNOFF PASS gmf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: done  foremast_gmf (3167 s): SIGNOFF PASS foremast_gmf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  timing: pass  func SS no negative slack (setup 14.0 ps, hold 27.9 ps)
  timing: pass  func FF no negative slack (setup 162.0 ps, hold 0.4 ps)
  budgets: pass  both modes at both corners
  signoff: PASS  every level and check at 19:29:21

============================== ============== ============== ==============
Figure                         closure-2      rel5           rel6
============================== ============== ============== ==============
Top setup at SS, sign-off      +7.0 ps        +3.1 ps        +9.0 ps
Top hold at FF, sign-off       +10.8 ps       +6.9 ps        +6.5 ps
Worst slew at SS, sign-off     \-             325.8 ps       301.1 ps
Partition setup at SS          +67.5 ps       +43.8 ps       +43.8 ps
Partition hold at FF           +12.0 ps       +11.9 ps       +11.9 ps
Flat setup at SS, func         +21.8 ps       +9.1 ps        +14.0 ps
Flat hold at FF, func          +1.4 ps        +0.9 ps        +0.4 ps
Flat setup at SS, shift        \-             +527.1 ps      +527.1 ps
Budget groups missed           12 of 56       0 of 72        0 of 72
Top cells (flow count)         73,093         \-             75,330
============================== ============== ============== ==============

Sign-off's slack report of rel6's top, worst path of each group at SS
and of hold at FF:

::

  slack setup/func/SS 0.009001 ns (at least 0), dsp_data[379] to u_ingress.in_data[379]$_DFF_P_/D
  slack output_setup/func/SS 0.08187 ns (at least 0), u_reset.rst$_DFF_P_/QN to meta_ready
  slack hold/func/SS 0.027891 ns (at least 0), u_write_station.wr_wait[3]$_DFF_P_/QN to u_write_station.req_wr_data[426]$_DFF_P_/SI
  slack hold/func/FF 0.00648 ns (at least 0), dsp_valid to u_ingress.dsp_ready$_DFF_P_/D
  slack setup/shift/SS 0.52705 ns (at least 0), u_reg_file.read_data[31]$_DFFE_PP_/QN to u_reg_frontend.reg_rdata[31]$_DFFE_PP_/D

The top's worst setup path at SS in rel6 is ``dsp_data[379]`` into
``u_ingress.in_data[379]`` (+9.0 ps), so the 10 ps aim is reached at the
partition (+43.8 ps) and in flat timing (+14.0 ps), and missed at the
top by 1.0 ps. What limits it: sign-off counts each input's delay from
the reference register's late clock arrival and captures it at the
flop's early one, with the 5% derate on the whole clock path and no
common-path credit, which costs the input paths about 49 ps at SS (the
reference's arrival 535 ps against 463 ps at the capturing flop), and at
FF the same flops are clocked about 52 ps after the reference, which the
inputs' hold must cover.

Flat hold at FF is met by 0.4 ps, at ``dsp_valid`` into
``u_ingress.dsp_ready``. Flat timing counts the input budgets from the
mean clock arrival over every register of the block, partition registers
included, which lies earlier than the spine's own mean; sign-off, which
reads the partitions through their timing views, reads the same path at
+6.5 ps. The margin is thin, and a later build can flip it.

Insertion delay in rel6 (and rel7), from the project's insertion check at
SS with sign-off's extraction: the partition clock pins read

============ ======== ======== ======== ======== ======== ======== ======== ========
Copy         0        1        2        3        4        5        6        7
============ ======== ======== ======== ======== ======== ======== ======== ========
Arrival, ps  326.5    322.8    322.0    327.7    325.3    303.1    325.6    328.4
============ ======== ======== ======== ======== ======== ======== ======== ========

against the 360 ps share, the partitions' own share 149.0 to 210.2 ps
(250 ps), and the largest arrival at any flop or SRAM clock pin across
both levels is 553.1 ps at a spine flop, ``g_pair[2].u_request_station``
(650 ps). No pin is over 360 ps, so the top's tree stays the tree
builder's.

Partition utilisation. At the 490 ps response budget the partition's
routed utilisation fell to 61.1% by the project's check (62% target).
Narrowing its width by whole 0.432 um steps was tried twice in a scratch
tree, with the other settings of commit 943f126. Four steps (137.808 um,
run narrow-1, the most steps for which the routed 61.1%, scaled with
the core's width, stayed under 62%: 61.9%) gave 14,319 cells against 12,447, utilisation 62.6%, and
47 flop clock pins over the partition's 250 ps insertion share (255.9 ps),
where the flow stops. Three steps (138.24 um, run narrow-2, scaled 61.7%) gave 13,460
cells, utilisation 62.1%, and setup -21.6 ps after the ECO. In both the
narrower logic strip took 1,000 to 1,900 more hold and repair buffers from
the tree stage on, which moved utilisation more than the width did. Two
steps (138.672 um, run narrow-3, scaled 61.5%) gave 12,901 cells and
utilisation 61.7%, with the partition's sign-off setup +36.6 ps at SS
and hold +11.7 ps at FF, the top's +9.8 ps setup and +9.8 ps hold, and
flat timing func SS +21.2 ps setup and func FF +0.6 ps hold. Its
figures were recorded (runs bank-record-6 and top-record-1) and a whole
``make signoff`` of that tree was started (run rel8), but the
partition's sign-off failed its drop check:

::

  fail drop/VSS: 0.51529 % (at most 0.5), 3.61 mV at clkbuf_2_1__f__03952_ (110.97, 103.95)

The worst point lies at a clock buffer in the second SRAM channel, where
rel6 read 0.389% at a clock buffer beside the spine edge. Its cause was
not traced: the supply grid's straps stand at a fixed pitch from the
partition's edge, so that a narrower outline moves the channels against
them, which may leave that channel with fewer straps; this was not
measured. Run rel8 was stopped there, and none of the narrow- runs was
taken. The width stays at 139.536 um, and the utilisation at 61.1%, 0.9
points under the 62% target.

Run rel7 is ``make signoff`` on a clean checkout of commit 943f126,
which holds the top bench's reset release to the interface's sixth or
seventh edge (review row R30). Its layouts equal rel6's, byte for byte,
and so do its timing, budget, insertion and SLVT verdicts. The control
mutant that holds the clk reset synchroniser's first stage at 1 is now
caught, by the latency run:

::

  signoff: done  gmf_bank (289 s): SIGNOFF PASS gmf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: done  foremast_gmf (3296 s): SIGNOFF PASS foremast_gmf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  signoff: PASS  every level and check at 21:02:23

The three survivors left at the top, ``wait_count`` and ``head_free`` in
a partition's queue and the write clock gate's test enable held at 1,
each change only a write that waits at a bank head, which the spine
never lets a write meet; the partition's bench catches all three in its
own mutant check (30 of 30, control 20 of 20). A run of ``.ci/run`` on a
clean checkout of commit 943f126 with an empty HOME passed 13 of 13
steps in 18 minutes.
