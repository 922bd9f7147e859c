Integration notes
=================

foremast-gmf is delivered as one hard block, ``foremast_gmf``, of 442.8 by
708.48 um (313,715 um2) in the ASAP7 PDK. The block contains the spine,
which runs north to south through its centre, and eight copies of the
hardened partition ``gmf_bank``, four rows on each side of the spine. The
partition is built once and has views of its own. Both levels are routed
to GDS but not yet signed off, and every open item is listed in
``signoff/pending``.

Outline and layers
------------------

================== ====================== ===================================================
Level              Outline (um)           Layers
================== ====================== ===================================================
``foremast_gmf``   442.8 x 708.48         Signals up to M7, supply on M1, M2 and M5 to M9
``gmf_bank``       137.808 x 172.8        Signals up to M6, supply on M1, M2, M5 and M6
================== ====================== ===================================================

The block uses every layer up to M9, so no wire of yours can pass over
it. Its supply pins are the M9 straps, and the spine's power grid stops
4 um short of each partition's pin edge so that the top's wires can reach
the pins there.

Partition placement
-------------------

The partitions stand in four rows of 172.8 um with 4.99 um channels
between them. The east partitions are placed R0 against the east edge of
the core, and the west partitions MY against its west edge, so the pin
edge of every copy faces the spine. Bank ``k`` serves pair ``k mod 4`` of
half ``k div 4``, and pair 0 is the north row. The origin is the lower
left corner of the placed copy, and the clock pin is given where its M6
shape meets the partition's edge.

============== ====== ==== ==== ===================== ============= ========================
Instance       Bank   Pair Half Origin (um)           Orientation   Clock pin (um)
============== ====== ==== ==== ===================== ============= ========================
g_bank[0]      0      0    0    299.592, 534.528      R0            299.592, 620.944
g_bank[1]      1      1    0    299.592, 356.736      R0            299.592, 443.152
g_bank[2]      2      2    0    299.592, 178.944      R0            299.592, 265.360
g_bank[3]      3      3    0    299.592, 1.152        R0            299.592, 87.568
g_bank[4]      4      0    1    1.104, 534.528        MY            143.232, 620.944
g_bank[5]      5      1    1    1.104, 356.736        MY            143.232, 443.152
g_bank[6]      6      2    1    1.104, 178.944        MY            143.232, 265.360
g_bank[7]      7      3    1    1.104, 1.152          MY            143.232, 87.568
============== ====== ==== ==== ===================== ============= ========================

Each row sits on a multiple of 0.192 um, so that the partition's M4
(0.048 um) and M6 (0.064 um) pins stay on the top's tracks. The west
copies' pin edge (143.232 um) is on a multiple of 0.048 um, which puts an
M5 track 0.036 um inside each pin as on the east side. MY is written FN
in the DEF. The two index SRAMs (``fakeram7_256x32``) stand in the north
cluster of the spine, the one of buffer 0 at 200.880, 546.480 um (MY) and
the one of buffer 1 at 233.712, 546.480 um (R0).

All partition pins lie on the master's west edge, on M4 and M6 in turn,
in one order from north to south: the request and response pins, ``clk``
at 86.4 um, then the write pins, the reset and the scan ports. The
block's own ports lie on M5 and M7. The ``arr_`` and ``wsd_`` ports and
``clk`` (1,097 pins) are on the north edge over the spine, with half 1 of
``arr_data`` in the west half and half 0 in the east half. The
``dsp_``, ``meta_``, ``reg_``, ``scan_``, reset and ``test_mode`` ports
(726 pins) are on the south edge.

Clocks
------

``clk`` (714 ps) enters on M7 at 221.392 um on the north edge, and
``reg_clk`` (2857 ps, asynchronous to ``clk``) on M7 at 155.472 um on the
south edge. The top's tree runs from the ``clk`` pin to the centre of the
block and then in balanced branches to the eight partition clock pins and
to the spine, whose flops are balanced to the partitions' mean arrival.
The trunk runs on M7 with LVT buffers. The insertion delay is read at SS
with the 5% late derate and is shared as follows.

=================================================== ========= ======================
Share                                               Budget    Measured
=================================================== ========= ======================
Top, ``clk`` pin to the partition clock pins        360 ps    303 to 328 ps
Partition, clock pin to its flops and SRAM pins     250 ps    149 to 210 ps
Clock-port offset of the partition's timing view    40 ps     \-
Total, ``clk`` pin to partition flops and SRAMs     650 ps    452 to 539 ps
Total, ``clk`` pin to spine flops                   650 ps    512 to 553 ps
=================================================== ========= ======================

The measured figures are from the project's insertion check across both
levels in run rel6 (commit eeb8e1d). The partition's own report, which starts at
its clock pin, reads 200 to 241 ps at its flops (run bank-final-1). The arrival at each
partition clock pin below is from the flow's insertion report of the
final top layout of run rel6 (commit eeb8e1d), with the flow's
extraction.

============== ================= =================
Clock pin      SS, late (ps)     FF, late (ps)
============== ================= =================
g_bank[0]/clk  317.6             212.4
g_bank[1]/clk  315.3             218.3
g_bank[2]/clk  309.9             214.0
g_bank[3]/clk  316.7             220.5
g_bank[4]/clk  316.1             210.9
g_bank[5]/clk  295.2             201.5
g_bank[6]/clk  313.1             214.5
g_bank[7]/clk  317.3             221.0
============== ================= =================

Note that the margin to the 360 ps share is about 32 ps by the insertion
check (328.4 ps at ``g_bank[7]``, sign-off's extraction), and that the
arrival at the partition pins moved between 283 and 395 ps across earlier
builds as placement changed. If your tree delivers ``clk`` to the block's
pin with a different slew, check the arrival at the partition pins again.

Resets
------

=============== ======================= =========================================================
Reset           Minimum length          Note
=============== ======================= =========================================================
``rst_n``       16 ``clk`` cycles       Asserted asynchronously, released through a two-flop
                                        synchroniser and pipelined to the partitions
``reg_rst_n``   8 ``reg_clk`` cycles    Asserted asynchronously, released through a two-flop
                                        synchroniser
=============== ======================= =========================================================

Both clocks must run while their reset is asserted. The two resets have no
required order. You can assert and release them together or apart, and a
reset of one domain leaves the other running. At power-up, hold both
resets for at least their minimum lengths after both clocks run. Each
partition takes a synchronous reset (``rst``) from the spine, three flops
from the synchroniser, which is released on the same edge as the spine's
own reset, so you never drive it. ``rst_n`` is bounded to one ``clk``
period into its synchroniser and ``reg_rst_n`` to one ``reg_clk`` period,
and neither has a hold check. Hold ``test_mode`` and ``scan_en`` at 0 in
functional mode, because ``test_mode`` passes the resets straight through
the synchronisers. The latency of each reset at the ports is given under
Resets in ``interface.rst``.

Power grid and bumps
--------------------

The partition's grid:

====== =========== ============= =========== ==================================================
Layer  Width (um)  Spacing (um)  Pitch (um)  Role
====== =========== ============= =========== ==================================================
M1, M2 0.018       \-            0.54        Rails along the rows
M5     0.12        0.072         2.592       Straps over the rails and onto the SRAMs' M4
                                             supply bars
M6     0.288       0.096         5.4         Straps that are the partition's supply pins
====== =========== ============= =========== ==================================================

The top's grid:

====== =========== ============= =========== ==================================================
Layer  Width (um)  Spacing (um)  Pitch (um)  Role
====== =========== ============= =========== ==================================================
M1, M2 0.018       \-            0.54        Rails along the spine's rows
M5     0.12        0.072         5.4         Spine straps, ending 4 um short of the partition
                                             pin edges
M6     0.288       0.096         5.4         Spine straps, as M5
M7     0.544       0.448         10.8        Straps over the whole block, dropping onto every
                                             partition's M6 pins
M8     2.0         1.0           6.0         Straps joining M7 to M9 and carrying each
                                             partition's current across to the bump columns
M9     2.0         \-            60.0        Three straps 6 um apart under each bump column of
                                             their supply, the block's supply pins
====== =========== ============= =========== ==================================================

Straps run in VDD and VSS pairs, with the spacing between the two of a
pair. The grid is built by ``flow/gmf_bank/pdn.tcl`` and
``flow/foremast_gmf/pdn.tcl`` with the widths of their ``straps.tcl``.

The block is fed from a bump array on M9 with a 30 um pitch, centred on
the die: 15 columns by 24 rows, 360 bumps, starting at 11.4, 9.24 um.
Column ``c`` carries VDD when ``c`` is even and VSS when it is odd, so
there are 192 VDD and 168 VSS bumps, and each lands on the three M9
straps of its own supply within its 16 um pad. ``flow/foremast_gmf/bumps.tcl``
derives the array from the die in the power grid stage and writes the
feed points that sign-off's drop analysis takes as pad areas on the
straps (``signoff/foremast_gmf_bumps.toml``, 1,728 VDD and 1,512 VSS
points, up to nine for each bump). ``make bumps-foremast_gmf`` writes that
file again. Your bump map must give the block the same pattern or a finer
one, or the drop figures below no longer hold. At a 40 um pitch the drop
from bump to partition pin was estimated at 2.6 to 3.0%, which leaves too
little for the partition.

The static drop must stay within 3% of the supply on each rail, with
every bank busy and the SRAM powers of the plan (6 mW for each
``fakeram_256x128``, 3 mW for each ``fakeram_256x64`` and 1.5 mW for each
``fakeram7_256x32``).

============================================ ========= =============================== ==============
Share                                        Budget    Measured                        Run
============================================ ========= =============================== ==============
Partition, M6 pins to its cells              0.5%      0.31% (VDD), 0.39% (VSS)        rel6
Top, bumps to the partition pins             2.5%      1.14% (VDD), 1.91% (VSS)        rel6
Sum of the two                               3%        2.30%                           \-
============================================ ========= =============================== ==============

Block port budgets
------------------

The block's budgets are the delays outside it, counted from the mean
arrival of the port's clock at the spine's registers. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output carries 8 fF. In shift
mode both clocks run at 5 ns and every port has 2 ns outside, with
``reg_rst_n``, the register port and chain 40 on ``reg_clk`` and the rest
on ``clk``.

=================================== ======== ========= ========= ==============
Ports                               Clock    Min (ps)  Max (ps)  Left inside
=================================== ======== ========= ========= ==============
``arr_``, in and out                clk      0         250       444 ps
``wsd_``, in and out                clk      0         320       374 ps
``dsp_`` and ``meta_``, in and out  clk      0         360       334 ps
``reg_``, in and out                reg_clk  0         1400      1437 ps
``scan_in`` and ``scan_out``        clk      0         1         \-
=================================== ======== ========= ========= ==============

The time left inside is the period less the outside delay and the 20 ps
setup uncertainty. The scan chains carry nothing in functional mode,
where ``scan_en`` and ``test_mode`` are held at 0 by case analysis, so the
1 ps budget of ``scan_in`` and ``scan_out`` only keeps them constrained.
Chain 40 takes it against ``reg_clk``, and sign-off's port table writes it
as 0. ``rst_n`` and ``reg_rst_n`` are bounded as given under Resets.

Partition port budgets
----------------------

Each budget of ``gmf_bank`` is the delay outside the partition, counted
from the mean clock arrival at the partition's registers, and the
partition's own flow and sign-off close against it. The table lives in
``constraints/gmf_bank_budgets.tcl``, which ``constraints/gmf_bank.sdc``
sources, and ``signoff/gmf_bank.toml`` repeats it.

The budgets are derived from what the spine's stations deliver. For an
input, the delivery is the station flop's clock arrival plus its
clock-to-output and the buffered wire to the partition pin, less the
copy's mean register clock arrival: the early mean at FF for the minimum
and the late mean at SS for the maximum, since a budget counts from its
reference pin's early or late arrival on either side of a check. For an
output, it is the outside delay that the capturing station asks for, read
from the path's required time. ``make check-budgets`` measures every
group of every copy on the flat layout, in both modes at SS and FF.

The minimum budgets are the shortest delivery at FF less 25 ps, which a
move of the partition clock pins between builds can take (run records
show moves of up to 40 ps at SS). The response lanes need the data held up
to 16 ps after the partition's late mean, which the -10 ps minimum and the
8 ps hold uncertainty of the partition's own check cover, so the budget
check gives outputs that uncertainty (8 ps for hold, 20 ps for setup).

The maximum budgets are the top's longest delivery at SS with about 30 ps
to spare, or those of the first floorplan where the top delivers within
them. In run closure-2 the top did not deliver three of the first
floorplan's maxima: the broadcast write bus reached the far copies up to
97 ps after the 360 ps write budget, the response stations asked up to
61 ps more than the 380 ps response budget, and the scan inputs, which
carry nothing in functional mode, arrived up to 49 ps after their 360 ps
budget. Flat setup closed on all three, since the partition's own paths
from these ports are shorter than their budgets allow. Raising the whole
write group failed earlier, because its valid bit enables the write clock
gate, which is clocked about 180 ps ahead of the registers; and the
valid bit arrives by 302 ps, well inside 360 ps. So the valid bit keeps
its budget, and the row, data and error-injection bits, which go straight
to registers, form the write bus group with a 490 ps maximum (delivered
457 ps). The data lanes of the response took 450 ps (delivered 441 ps,
against which the check allows the partition's 20 ps setup uncertainty);
the first build routed with every V1 inside its M1 pin delivered them by
470.4 ps (run top-checks-4), 0.4 ps over, a move of 29 ps between builds.
They now take 490 ps, which leaves 40 ps with that uncertainty for such a
move and costs the partition's own output paths 40 ps of their 75 ps at
SS (run bank-signoff-4). The two flags, delivered by 318 ps, keep 380 ps. The functional scan
inputs take 440 ps (delivered 409 ps).

In shift mode a chain enters the partition straight from a block scan
input and leaves it straight to a block scan output, each with 2 ns
outside at the block's edge, so the partition's scan ports have those
2 ns plus the top's wire and clock offset: up to 420 ps at the inputs and
300 ps at the outputs in closure-2. They take 2.6 ns; the other ports keep
2 ns. Up to run closure-2 the flat shift sessions left the registers
behind clock gates unclocked, which hid these paths (review row R26).

============== ========= ========================================== =========== =========== ================ ================
Group          Direction Ports                                      func min    func max    Delivered min    Delivered max
                                                                    (ps)        (ps)        at FF (ps)       at SS (ps)
============== ========= ========================================== =========== =========== ================ ================
Request        Input     ``req_rd_valid``, ``req_rd_row``            45          400         66.7             363.8
Write valid    Input     ``req_wr_valid``                            60          360         81.4             302.3
Write bus      Input     ``req_wr_row``, ``req_wr_data``,            60          490         81.4             456.7
                         ``req_wr_inject``
Reset          Input     ``rst``                                     45          360         74.6             248.5
Scan input     Input     ``scan_in``                                 0           440         18.9             408.6
Response       Output    ``rsp_data``                                -10         490         -1.0             441.1
Response flags Output    ``rsp_corrected``, ``rsp_uncorrectable``    -10         380         -1.0             317.7
Write return   Output    ``rsp_wr_done``, ``rsp_wr_wait``            0           350         16.3             276.5
Scan output    Output    ``scan_out``                                0           350         62.8             314.0
============== ========= ========================================== =========== =========== ================ ================

The delivered figures are the worst of the eight copies in the budget
check of run closure-2 (commit 7dd8411), on flat timing of its layouts
with sign-off's extraction; the write and response groups were split for
this table in run top-budgets-2 on the same layouts, at SS only, so a
split group's minimum is shown as the whole group's, which bounds it. The run records give the
figures of each later build. The minima were derived from run
top-budgets-1 (layouts of run top-signoff-4), which read 72.6, 85.8 and
70.9 ps for the request, write and reset groups. An input is read at its
loads inside the copy, so its figure takes in the few microns of the
partition's own port wire. In shift mode every port but the clock has
0 to 2000 ps outside at 5 ns, and the scan ports 0 to 2600 ps. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 8 fF, except in the
timing views, which are written without drivers.

Before this derivation every minimum budget was 0. The partition then
held 4,663 hold buffers, most of them at the SRAM inputs, whose 50 ps hold
need the budgets do not change. With the derived minima the partition
holds 1,032 (run records give the figures of each build).

The constraints hold ``scan_en`` at 0 in func and at 1 in shift by case
analysis and give it no delay in either mode, while sign-off's port table
gives it the 2 ns shift budget. The layout flow times ``scan_en`` at speed
with 260 ps outside, so that its buffer tree is built and repaired.

The weight loader at a link drop
--------------------------------

When ``arr_link_up`` falls, the weight loader must discard every
descriptor that it has accepted whose expert has not yet had a beat with
``arr_first`` at the array port. The reset of the ``clk`` domain abandons
those experts with the rest of the panel, and a descriptor kept across it
would load each later expert with the weights of the one before it, with
no error shown. The descriptor of an expert that has had its first beat
is spent and needs no action, although the rest of that expert's beats
will not come.

The feeder holds one descriptor ahead of the array, and the first beat of
an expert can be in flight when the reset takes effect, so you will
discard at most two descriptors. ``wsd_valid`` falls on the third
``clk`` edge after ``rst_n`` falls, one edge before ``arr_link_up``, so no
descriptor is accepted after the fall until the link is up again. After
``arr_link_up`` rises, the first descriptor comes when the first new panel
with rows commits, and it is the first expert of that panel.

The array must also send its buffer depth as ``arr_credit`` cycles after
every rise of ``arr_link_up``. Credits sent while the link is down are
dropped, and beats in flight at the reset never arrive, so the array can
be left with part of a tile. The testbench's array and loader models
follow these rules through every reset of the reset_clk and reset_reg
runs.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their routed
layouts into ``build/handoff/LEVEL/``, rebuilds a view only when its
inputs change, and lists every view with its size at the end.

======================== =================================================================
View                     Content
======================== =================================================================
GDS                      The routed layout with the kit's cells. The top's GDS holds the
                         partition's layout once, placed eight times.
LEF                      The abstract. The partition's closes M1 to M6 over its whole area
                         and has its pins on the west edge only.
Liberty (SS, TT, FF)     The timing view of each corner, each written in a session with
                         that corner alone and from constraints without drivers.
Netlist                  The final netlist, scan chains stitched, without taps, fillers
                         and decaps.
SPEF (SS, TT, FF)        The parasitics of each corner. The target prints whether they
                         come from its own extraction or from sign-off's.
SDC (func, shift)        The constraints of each mode.
======================== =================================================================

To place the block, read the top's LEF, and merge its GDS at the end.
To time the chip with the block as a macro, read the top's Liberty of the
corner with your own drivers on its inputs, because the views carry none.
A view written with a driving cell would count that cell into every arc
and show a boundary hold that flat timing does not. To time flat across
the levels, read the top's netlist with the partition's netlist under each
of the eight instances, the top's SPEF with the partition's SPEF under
each copy, and the SDC of the mode. The top's SDC derates the
partitions' SRAMs by 10% wherever their views are loaded, so you must
read the views of ``fakeram_256x128`` and ``fakeram_256x64`` before it.
The project's flat timing reads the levels this way.

What the views leave out
------------------------

- The SRAMs ship no layout, so the three ``fakeram`` cells are empty
  in both GDS files, and neither DRC nor LVS covers what lies inside them.
  You must merge the macros' own layout.
- The SRAMs have only a typical timing view. Every figure that rests on
  it is an estimate: the timing through the SRAMs (timed with a 10%
  derate in place of 5%), the hold of the SRAM inputs, and the SRAM powers
  behind the power and drop figures.
- The Liberty views model the boundary only and leave out every path
  inside the level. The partition's inside is timed at its own level
  (+43.8 ps setup at SS and +11.9 ps hold at FF in run rel6), and
  the top's in the same run (+9.0 ps setup at SS and +6.5 ps hold at
  FF).
- Neither level's views show flat timing. Only flat timing across both
  levels reads it: +14.0 ps setup at SS and +0.4 ps hold at FF in the
  functional mode (run rel6), where earlier layouts missed hold at
  FF by up to 1.7 ps. The hold margin at ``dsp_valid`` is thin.
- DRC has run in sampled windows: 639 of the top's 3,195 and 51 of the
  partition's 252 in run rel6, with no judged marker. The rest of the
  die was not checked.
- The netlists leave out taps, fillers and decaps, which only the GDS and
  the DEF contain.

Revisions and spare cells
-------------------------

Three releases share one layout below the metal: release 1.2 (revision
1), release 1.3 (revision 2), which differs in the ``ECC_INJECT`` meeting
case and in the ID's version field, and release 1.4 (revision 2), which
also lowers ``dsp_ready``, ``arr_valid`` and ``arr_link_up`` on the edge
at which the ``clk`` reset takes effect (``interface.rst``, Revisions and
Resets). Release 1.4's hand-off views are those of the ECO's top
(``build/foremast_gmf_eco``), whose partition views are release 1.2's.
Both levels carry spare cell groups (``plan.rst``, Spare cells) for later
changes in metal: after release 1.4 the top keeps 555 of its 572 spare
cells and the partition all 170.

Four-bank derivative
--------------------

``foremast_gmf_n4`` places four ``gmf_bank_n4`` (130.032 x 345.6 um) in
two rows on each side of the spine, in a block of 436.752 x 698.49 um,
with the same ports, clocks, resets, port delays and bump grid as the
eight-bank block, 25 scan chains and the partition's pins on its spine
edge in the order of ``doc/pins/gmf_bank_n4_pins.txt``. ``make signoff
PRODUCT=foremast_gmf_n4`` writes its views into
``build/handoff/gmf_bank_n4/`` and ``build/handoff/foremast_gmf_n4/``,
with the same content as above plus each level's pin order and the
partition's port budgets (``gmf_bank_n4_budgets.txt``). The top's GDS
holds the partition's layout once, placed four times.

The partition's budgets count from its mean register arrival, which sits
about 210 ps inside its clock pin at SS. The derivative's top holds every
partition clock pin at the spine registers' mean late arrival at SS less
215 ps (``constraints/gmf_bank_clock.tcl``), so the partition's registers
run about 5 ps ahead of the spine's mean in every build, and the budgets
hold from one build to the next. A top that places this partition must
hold its clock pins to the same target, or derive the budgets again from
its own tree. The budgets are those of the eight-bank partition but for
the request (415 ps maximum) and the write bus (530 ps) of the far
copies. The insertion split is 260 ps inside the partition and 365 ps
from the block's clock pin to the partition pins. What the top delivers
in functional mode, with the flow's extraction (run n4-lead-8):

============== =========== =========== ================ ================
Group          func min    func max    Delivered min    Delivered max
               (ps)        (ps)        at FF (ps)       at SS (ps)
============== =========== =========== ================ ================
Request        45          415         79.8             350.0
Write valid    60          360         98.8             241.5
Write bus      60          530         85.0             488.9
Reset          45          360         66.0             137.2
Scan input     0           440         24.4             310.9
Response       -10         490         -3.0             409.4
Response flags -10         380         53.7             271.7
Write return   0           350         58.6             253.1
Scan output    0           350         52.9             228.1
============== =========== =========== ================ ================
