Recovery runs
=============

These runs take area and power back from the signed-off layout of release
1.0.1 without losing its sign-off: A, the hold buffers at their cause at
both levels, and B, the partition at its 62% utilisation. The RTL, the
bench and the limits are unchanged. Release 1.0.1 is run rel9 (commit
c591607, whose layouts equal those of rel6 and rel7 byte for byte);
release 1.1 is run rel10. The runs and their commits are in the table at
the end. A figure names its run.

A. Hold buffers at their cause
------------------------------

Census
~~~~~~

``make census-LEVEL`` (``scripts/hold_census.tcl``) counts the cells that
hold repair inserted (``hold<N>``) in a routed layout and sorts each by
the endpoint that its chain feeds: a scan input, a partition's input pin,
an SRAM input, an output port, else by the chain's source: a partition's
output (response), an input port, or another register (internal). Area is
the cells' own; power is the timer's at SS with its default activity, as a
share of the level's standard cells. The census of rel9:

=================== ========= ======== ======== ====== ======== ====== ======== ======
Level, rel9         Scan      SRAM     Response Input  Internal Other  All      Area
=================== ========= ======== ======== ====== ======== ====== ======== ======
``gmf_bank``        411       255      \-       2      137      0      805      63 um2
``foremast_gmf``    8,713     2        4,673    2,712  3,442    12     19,554   1,575 um2
=================== ========= ======== ======== ====== ======== ====== ======== ======

The hold buffers drew 2.6% of the partition's standard-cell power and 3.7%
of the top's by that count (0.28 mW and 4.6 mW at SS). ``closure.rst``
gives 1,716 hold buffers for the partition of run bank-signoff-3, by a
count that it does not name; the census finds 805 in rel9's partition,
which is what its hold repairs inserted (``RSZ-0032`` in its logs).

Causes
~~~~~~

For each class the census gives the capture clock's arrival less the
launch at FF, with the derate and less the common-path credit, on the
endpoints that hold buffers feed directly (run rel9, medians):

- Scan, both levels: capture 26 ps after launch in the partition. The
  chains were stitched by place across clock gating domains. Of the
  partition's hops between two gating domains 254 of 311 needed hold
  buffers, of those between two leaves of one domain 76 of 362, and of
  those on one leaf none of 2,120. At the top: 3,615 of 3,672, 917 of
  2,074 and 16 of 7,205.
- Over-repair, every class: the tree stage repairs hold on placement
  estimates with 6 ps, global route on its estimates with 10 ps
  (partition) or 12 ps (top), and the router's repair also pads every
  endpoint that meets hold narrowly (``RSZ-9495``, 657 endpoints in one
  partition ECO). On rel9's extracted partition, 615 of the 805 buffers
  stood on paths that kept their own delay and 9 ps more.
- SRAM inputs, partition: the SRAMs ask 50 ps of hold and their clock
  branch leads the registers that drive them by 17.3 ps at the early
  corner (48.6 ps at the late one, ``flow_report_macro_lead``), which with
  the derate leaves the capture 7 ps after the launch.
- Input ports, top: the budgets count from the mean register, whose clock
  path shares only the root with the capture registers, so the 5% derate
  falls on the whole of both paths (about 55 ps at SS and 35 ps at FF).
  The worst input path of a trial build (run dev-top-3) had its capture
  register 56 ps after the reference at FF and 83 ps before it at SS, and
  the flat reference asks 16 ps more hold than the block's own.
- Partition responses, top: the response stations capture 18 ps after a
  partition's output at FF, on paths with over 400 ps of setup.

Fixes
~~~~~

Each fix is in the specification's clocking section (``doc/plan.rst``,
Clock arrivals and hold) and in the flow, finding its objects by query:

1. Scan chains one gating domain at a time (576ddff). Each band of a
   chain is walked domain by domain, the domains from each flop's clock
   net back to its clock gate; bands, chain lengths and the scan ports are
   unchanged.
2. Trim on the extracted layout (d5e6bb5). Each ECO takes out every hold
   buffer whose path keeps the ECO's margin (7 ps partition, 8 ps top,
   the top's port inputs against the flat reference) and 2 ps for the
   joined wire, the buffers with most to spare first, and then repairs.
3. Repair to the margin alone (5bb73c4, with the router hook of
   f5c3038). Every hold repair adds its margin to the clocks' hold
   uncertainty and runs with a margin just under 0, which leaves out the
   router's narrow-hold padding: in run dev-bank-5 that padding put 546
   of the 574 trimmed buffers back.
4. The top's ECO keeps a site free beside each new cell (d5e6bb5): in run
   dev-top-2 the router left three pins among the ingress cells unreached
   through every seed once the trimmed gaps were filled.

Tried and not taken, on the SRAM branch (partition, runs tap-1 to tap-5):
the branch on the clock port's own net (tap-1: SRAM hold buffers 255 to
660), one sink cluster for the ten SRAMs (tap-2: lead -1.7 ps at FF), pin
latencies built as skew (tap-3: the builder took none and clocked the
branch 40 ps later), an unbalanced branch (tap-4: lead 6.8 ps) and a
two-level branch by hand (tap-5: lead 1.9 ps, hold at FF -14.4 ps). The
tree builder balances every branch against the registers, so the SRAMs'
hold stays with buffers at their inputs. The input-port and response
classes are bound by the budgets' reference and the derate; no arrival
change was tried on them.

Figures
~~~~~~~

The census and sign-off's figures before (release 1.0.1) and after
(the layout of release 1.1). The census of the 1.1 layout is of runs
dev-bank-6 and dev-top-4, whose DEFs equal release 1.1's byte for byte;
the sign-off figures are of runs record-10-bank and record-10-top, whole
sign-offs of that layout (both SIGNOFF PASS), against record-9-bank and
record-9-top. Sign-off's power is each level's own workload run (the
partition's bench with every SRAM busy, the top's workload with each
partition counted at its own run's power) at TT.

========================================= ============== ============== ============== ==============
Figure                                    gmf_bank 1.0.1 gmf_bank 1.1   top 1.0.1      top 1.1
========================================= ============== ============== ============== ==============
Hold buffers, scan                        411            30             8,713          383
Hold buffers, SRAM inputs                 255            200            2              0
Hold buffers, partition inputs            \-             \-             10             4
Hold buffers, partition responses         \-             \-             4,673          327
Hold buffers, input ports                 2              0              2,712          2,348
Hold buffers, internal                    137            10             3,442          886
Hold buffers, output ports                0              0              2              0
Hold buffers, all                         805            240            19,554         3,948
Their area                                62.8 um2       19.0 um2       1,575 um2      342 um2
Their share of standard-cell power (SS)   2.6%           1.8%           3.7%           0.4%
Cells (sign-off's count)                  12,447         11,817         75,330         59,296
Standard-cell area (sign-off)             1,940.7 um2    1,905.6 um2    10,744.4 um2   9,270.6 um2
Leakage (sign-off, TT)                    1.310 mW       1.308 mW       0.520 mW       0.406 mW
Clock tree power (sign-off)               1.93 mW        2.15 mW        7.89 mW        8.03 mW
Total power (sign-off's workload)         108.87 mW      109.24 mW      949.06 mW      947.34 mW
Setup at SS (sign-off)                    +43.8 ps       +40.3 ps       +9.0 ps        +8.7 ps
Hold at FF (sign-off)                     +11.9 ps       +8.1 ps        +6.5 ps        +7.6 ps
========================================= ============== ============== ============== ==============

Half the hold buffers at each level, the first aim, is reached: 70% fewer
in the partition and 80% fewer at the top. The top's standard-cell area
falls by 14% and its leakage by 22%. The partition's power rises by
0.4 mW, most of it in its clock tree (0.22 mW), which the narrower outline
rebuilt; its hold buffers drew 0.28 mW before by the census's count, so
the trim gives back little power in a partition whose SRAMs draw 93 mW.
The top's total falls by 1.7 mW, of the 949 mW that the partitions'
SRAMs dominate.

The other two aims:

- Flat hold at FF, 5 ps: +4.9 ps with sign-off's extraction (run rel10,
  against +0.4 ps in rel9), at ``dsp_data[150]`` into
  ``u_ingress.in_data[150]``, so the aim is missed by 0.1 ps; the flow's
  own extraction read +9.4 ps (dev-top-4). Sign-off's own hold at FF on
  the top rose from +6.5 to +7.6 ps.
- The top's setup at SS, 10 ps: +8.7 ps in sign-off (record-10-top),
  against +9.0 ps in rel9, so the aim is still missed. The worst path is
  ``dsp_valid`` into the ingress clock gate's enable, an input port path:
  its window is the budget's 360 ps less the derate on the whole uncommon
  clock path between the mean register and the capture register, which no
  hold buffer change moves. The trial build with the 139.536 um partition
  (run dev-top-5) read +11.4 ps setup by the flow's timer where the same
  flow read +5.1 ps with the 137.808 um partition (dev-top-4); sign-off
  was not run on dev-top-5, so the narrower partition's share in the miss
  is not measured.

Report lines
~~~~~~~~~~~~

``make census-gmf_bank`` and ``make census-foremast_gmf`` on the layouts of
release 1.1 (runs dev-bank-6 and dev-top-4)::

  census gmf_bank 6_final: 15810 cells, 2021.8 um2 of standard cells, power 50.569 mW with the macros, leakage 1.4298 mW, standard cells 11.466 mW (corner SS)
  census sram          200 hold buffers      15.6 um2    0.196 mW   1.71% of the standard cells' power
  census all           240 hold buffers      19.0 um2    0.206 mW   1.80% of the standard cells' power
  census sram          234 endpoints at FF: capture less launch clock 13.4 ps (3.0 to 18.8), asked over the capture clock 50.9 ps, launch to endpoint 92.6 ps
  census all          3948 hold buffers     341.9 um2    0.513 mW   0.43% of the standard cells' power
  census input         564 endpoints at FF: capture less launch clock 46.5 ps (1.4 to 59.1), asked over the capture clock 14.7 ps, launch to endpoint 86.3 ps

The partition's ECO log, before and after the repair hook (runs
dev-bank-5 and dev-bank-6)::

  eco: 574 of 807 hold buffers taken out, each leaving 7 ps of hold with 2 ps for its wire
  [INFO RSZ-9495] 657 endpoints meet hold too narrowly for coupling and variation. ...
  [INFO RSZ-0032] Inserted 546 hold buffers.
  eco: 450 of 690 hold buffers taken out, each leaving 7 ps of hold with 2 ps for its wire

Release 1.1's sign-off and flat timing (run rel10)::

  signoff: done  gmf_bank (314 s): SIGNOFF PASS gmf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: done  foremast_gmf (3260 s): SIGNOFF PASS foremast_gmf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  setup/func/SS 0.00868 ns (at least 0), dsp_valid to u_ingress.u_in_gate.u_cell/ENA
  hold/func/FF 0.00756 ns (at least 0), u_ingress.wr_data[133]$_DFF_P_/QN to u_write_station.req_wr_data[133]$_DFF_P_/D
  timing: pass  func FF no negative slack (setup 158.4 ps, hold 4.9 ps)
  signoff: PASS  every level and check at 05:32:32

B. The partition at its 62% utilisation
---------------------------------------

Cause of rel8's drop
~~~~~~~~~~~~~~~~~~~~

Run n3-ir is run narrow-3 built again (commit c591607 with the width at
138.672 um) and sign-off's power and ir checks alone: drop/VSS 0.51529%
against 0.5%, 3.61 mV at ``clkbuf_2_1__f__03952_`` (110.97, 103.95), as
rel8 read. The M5 straps ran at the same places at both widths, counted
from the die's west edge (ground at 1.296 um and every 2.592 um), while
the SRAM columns are placed from the east edge, so two steps narrower
moved every channel 0.864 um west against them. The rows in a channel
end 1.5 um from the SRAMs (the tap halo), and a strap feeds the rails
only where it crosses them, by a stack of M2 to M5 vias on each row:

=================== =================== ================== ================== =================
Width               Second channel      Ground straps on   Supply straps on   Channel's cells
                                        its rows (stacks)  its rows (stacks)  (sign-off power)
=================== =================== ================== ================== =================
139.536 um (rel9)   109.600-122.688 um  4 (4 x 320)        4 (4 x 319)        768, 1.63 mW
138.672 um (n3-ir)  108.736-121.824 um  3 (3 x 320)        4 (4 x 319)        972, 2.03 mW
=================== =================== ================== ================== =================

At 138.672 um the ground strap at 120.528 um fell 0.2 um past the rows'
east end (120.324 um) and lost its stacks, while the channel drew a
quarter more current: the ground drop rose and the supply's did not. The
first channel kept four of each at both widths.

Fix
~~~

The M5 offset now comes from the east data column, found by query
(``flow/gmf_bank/pdn.tcl``, be20ecb): the ground strap of a pair stands
2.16 um west of that column's west edge and then every pitch westwards,
as at 139.536 um. Every channel then meets four ground and four supply
straps at any width (137.376, 137.808 and 138.672 um were counted from
the DEFs of trial builds), and the logic strip, 26.8 um at the new width,
takes ten pairs whatever their phase.

Width
~~~~~

With A's buffers gone the width was derived again in whole 0.432 um
steps from 139.536 um, by the project's utilisation check
(``check-floorplan``: cells, taps and SRAMs over the core, fill and decap
left out):

============== ========== =========================================================
Width          Run        Result
============== ========== =========================================================
139.536 um     rel9       61.1% (before A)
137.808 um     trial-w4   61.9% by the flow's count, trim without the repair hook;
                          drop 0.34% VDD, 0.31% VSS (sign-off's ir check)
137.376 um     trial-w5   62.1% by the flow's count; hold at FF 3.0 ps, under the
                          ECO's 7 ps margin
137.808 um     dev-bank-6 61.8% with the repair hook (project check); hold at FF
                          9.4 ps, setup at SS 26.2 ps (flow)
============== ========== =========================================================

The width is 137.808 um (70b6945), four steps narrower, and the top
follows: the same die, 442.8 x 708.48 um, with the spine 3.456 um wider
and the channels between partitions at 5 um.

Release 1.1's partition is 137.808 x 172.8 um (23,813 um2 against the
24,560 um2 goal), the top keeps 442.8 x 708.48 um (313,715 um2, its goal)
with 5 um channels, and the partition's sign-off ir check reads 0.338% on
VDD and 0.312% on VSS (record-10-bank), under the 0.5% share, against
0.313% and 0.389% at 139.536 um (rel9). Utilisation by the project's
check: 61.8% (rel10).

Report lines
~~~~~~~~~~~~

Sign-off's ir check at 138.672 um with the old strap offset (run n3-ir)
and at 137.808 um with the new one (run record-10-bank)::

  FAIL  ir           1 of 2 items passed, 142 s
          fail drop/VSS: 0.51529 % (at most 0.5), 3.61 mV at clkbuf_2_1__f__03952_ (110.97, 103.95)
  drop/VDD 0.33757 % (at most 0.5), 2.36 mV at rebuffer175 (22.491, 93.42)
  drop/VSS 0.31243 % (at most 0.5), 2.19 mV at clkbuf_0_clk (18.36, 86.13)

The grid stage of release 1.1 and the project's check (run rel10)::

  pdn: M5 straps set out from the east data column at 120.960 um, offset 2.160 um
  floorplan: pass  utilisation (61.8%, limit 62%)
  floorplan: pass  channels (widest 4.99 um, limit 10)
