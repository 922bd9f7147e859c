Four-bank derivative
====================

``foremast_gmf_n4`` is built from the same RTL, bench and scripts as the
eight-bank block with ``make PRODUCT=foremast_gmf_n4``. This record gives
the first synthesis, the floorplan's derivation, the runs that decided
something and the figures of release 2.0 beside release 1.3's. The runs
named n4-* ran in the working build, n4w-* and n4p-* in scratch trees of
the same commits.

Eight-bank netlists
-------------------

The RTL takes the bank count and the set count as parameters. Each step
of the change was held to release 1.3's build: synthesis of the
partition, the top and the ECO's patched top at eight banks gave
``1_synth.v`` byte-equal to release 1.3's, the partition's floorplan and
ECO-stage layouts were byte-equal, and a clean build of commit 24a9ec6
(run v8-1) reproduced ``runs/release_1.2.sha256`` and
``runs/release_1.3.sha256``. Three forms failed that test or sign-off and
were changed:

- A four-way index into the set's read code (``sram_read_code[access_set]``)
  gave another netlist at two sets. A generate branch keeps the two-set
  ternary.
- Sets 2 and 3 stand in a generate branch (``g_upper``), so that sets 0
  and 1 keep their instance names.
- Module names in macros (`` module `GMF_BANK_MODULE ``) hid the module
  from sign-off's mutant check, which then could not swap in the mutated
  copy (every mutant survived), and the eight-bank top's bench found no
  behavioural model of ``gmf_bank``. The names now stand in the text,
  chosen by the define ``GMF_N4``.

First synthesis
---------------

=================== ============================= =============================
Level               Eight banks                   Four banks
=================== ============================= =============================
Partition           8,891 cells, 2,797 flops      9,541 cells, 2,801 flops
Spine               35,971 cells                  32,245 cells, 11,869 flops
Block               107,099 cells                 70,409 cells (34% fewer)
=================== ============================= =============================

The statement of work's estimate was about 40% fewer, and the plan now
gives the measured 34%.

Partition
---------

The first outline, 130.896 um wide, was scaled from the eight-bank
partition's routed area. It routed at +1.0 ps (run n4-bank-1) but read
61.4% by the floorplan check, under the 61.7% floor. At 130.032 um (two
grid steps narrower, run n4w-bank-1) the ECO stage's hold trim took out
a buffer that was also the repeater of a check bit's write data, which
left an X1 inverter driving four SRAMs across 345 um::

    4   74.4 1189.0  451.1  800.2 ^ _13071_/Y (INVx1_ASAP7_75t_R)
             992.3  219.4 1019.5 ^ g_upper.u_sram_set3_check.u_macro/wd_in[16] (fakeram_256x64)
                                -158.5   slack (VIOLATED)

The ECO stage now repairs slew and setup when its trim leaves a miss
(run n4w-bank-2: +12.7 ps, 61.8%). With the derived port budgets the
partition routed at +0.4 ps, but sign-off read hold at FF 1.4 ps short at
11 SRAM write data pins (run n4-bank-signoff-1):

================================ ============ ============
Clock arrival at the SRAM at FF  Flow         Sign-off
================================ ============ ============
``clkbuf_2_0__f_clknet_macro``   45.5 ps      57.2 ps
``u_sram_set0_data0`` clock pin  144.0 ps     155.1 ps
Hold slack at ``wd_in[75]``      +12.6 ps     -1.4 ps
================================ ============ ============

The SRAM clock pins of the four-set partition now take 12 ps more hold
uncertainty in one more round of the ECO stage's repair (236 buffers).
Run n4p-bank-signoff-2 then passed every check but the record: +30.0 ps
setup at SS, +6.2 ps hold at FF, 61.9% by the floorplan check.

The long hops (edge 2 to the farthest set and a set's outputs to the
edge-4 register) met at placement with 118 to 195 ps and 86 to 271 ps to
spare (run n4-bank-1), so no register had to move.

Top
---

The top's scripts count the partition copies and scan ports. The first
top (run n4-top-1) stopped at its ECO stage on three opens among the
hold buffers of the dispatch input register, which no seed cleared: the
route-knot procedure had never read a fault box, because the router pads
the numbers in its report. It now reads them (and stops on a report it
cannot read, seen once on a bad one), and the second seed cleared the
opens. The eight-bank builds never reached that code.

The top's insertion to the partition pins came out at 310 to 319 ps
(n4-top-1), 350 to 358 ps (n4-top-2) and 256 to 270 ps (n4-top-3), because
the tree balances the spine's registers to the partitions' mean arrival
inside and its depth varied between builds. The split was set from these
trees (260 ps partition, 365 ps top), and flat timing reads the real
figure against 650 ps.

The port budgets were measured on run n4-top-2 against the eight-bank
table: every group was delivered within it except the write bus (501 ps
against 490 at SS), and the request was within 15 ps (385 against 400).
The four-set partition takes 530 and 415 ps for these, with 30 ps to
spare, and the eight-bank figures elsewhere.

Release 2.0
-----------

Runs n4p-record-bank and n4p-record-top recorded the figures of commit
d15eabc's layouts (both SIGNOFF PASS). Run rel20 is ``make signoff
PRODUCT=foremast_gmf_n4 SIGNOFF_RELEASE=1`` on a clean checkout of commit
616442a, which differs from d15eabc only in records. Its layouts equal
the recorded ones byte for byte, and it took 59 minutes::

    signoff: done  gmf_bank_n4 (338 s): SIGNOFF PASS gmf_bank_n4: 28 passed
    signoff: done  foremast_gmf_n4 (2389 s): SIGNOFF PASS foremast_gmf_n4: 30 passed
    budgets: FAIL  func SS 1 of 36 groups outside the partition's budgets
    g_bank[0].u_bank  request  208.7  45  449.0  415  429.3  501.4 FAIL
    signoff: FAIL  1 of 14 levels and steps did not pass

Every other project check passed, and the hand-off views were written.
The request budget of 415 ps was taken from run n4-top-2's delivery
(385 ps); the rebuilt top's tree reaches ``g_bank[0]`` later, and it
delivers 449.0 ps. The write bus arrives at 524.5 ps against 530. So
release 2.0 is not signed off, and the miss stands in ``signoff/pending``.
A trial with the budgets taken from rel20's top (request 480 ps, write
bus 555 ps, with 30 ps to spare; run fix-1, scratch tree, flow's
extraction) delivered both, with the partition at +28.0 ps and the top at
+10.8 ps in the flow, but its rebuilt top then held the response of
``g_bank[2]`` only to -18.0 ps against the -10 ps minimum at SS::

    g_bank[2].u_bank  response  -18.0  -10  91.8  490  411.3  481.6 FAIL

Each rebuild of the partition moves the top's tree (its insertion to the
partition pins came out between 256 and 358 ps), so budgets taken from
one top do not hold for the next. The next step is to hold the top's
clock arrival at the partition pins to a target before the budgets are
derived again; run fix-1's settings were not committed. What was not done in this run: no ``make signoff`` of the
eight-bank product (its layouts are held to the digests by runs v8-2 and
CI instead).

================================ ========================= =========================
Figure                           Release 1.3 (rel13)       Release 2.0 candidate (rel20)
================================ ========================= =========================
Banks, SRAMs                     8, 82                     4, 82
Cells at synthesis               107,099                   70,409
Partition outline                137.808 x 172.8 um        130.032 x 345.6 um
Block outline                    442.8 x 708.48 um         436.752 x 698.49 um
Partition utilisation            61.8%                     61.9%
Partition setup / hold           +40.3 / +8.7 ps           +30.0 / +6.2 ps
Top setup / hold (sign-off)      +7.6 / +7.6 ps (ECO top)  +5.2 / +3.9 ps
Flat func SS setup, FF hold      +20.6 / +5.9 ps           +7.7 / +3.9 ps
Insertion, largest               597 ps                    537.7 ps
IR drop, partition / top         0.34% / 1.77%             0.38% / 1.56%
SLVT, partition / top            8.6% / 14.3%              19.2% / 6.6%
Throughput (workload)            1.00                      1.00
Port budgets delivered           all 72 groups             35 of 36 at func SS
================================ ========================= =========================
