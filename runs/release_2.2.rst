Release 2.2
===========

Release 2.2 is a new layout of the four-bank derivative's top in which the
partition clock pins are held to a target, so that the partition's port
budgets hold from one build of the top to the next. The partition equals
release 2.0's byte for byte, and the eight-bank block is unchanged.

Cause
-----

Release 2.1's top (run signoff-21) delivered the response minimum of
``g_bank[0]`` at -21.0 ps and of ``g_bank[2]`` at -23.2 ps against the
partition's -10 ps budget at SS, in both modes. The flat hold path of
``g_bank[0]`` runs from the partition's decode register through two
cells to the response lane's register ``g_lane[0].u_lane.row0_data``
beside it, with almost no wire. The budget counts from the copy's mean
register arrival, so it reads the distance between that mean and the
lane's clock. The tree builder reached ``g_bank[0]/clk`` 27 ps before the
other three pins, and ``g_bank[2]``'s lane clocked about 15 ps after the
spine's mean::

  g_bank[0].u_bank  response  -21.0  -10  70.7  490  413.2  481.9 FAIL
  g_bank[2].u_bank  response  -23.2  -10  81.1  490  431.7  503.1 FAIL

Over the derivative's builds the pins came out between 256 and 358 ps,
and each build moved the miss to another group (release 2.0 missed the
request maximum of ``g_bank[0]`` instead).

Fix
---

The top's tree stage now holds each partition clock pin at a target: the
spine registers' mean late arrival at SS less a lead
(``constraints/gmf_bank_clock.tcl``, ``top_hold_partition_clocks`` in
``flow/foremast_gmf/insertion.tcl``). Each build measures the mean after
its tree, and buffers of one to five sizes in a chain ahead of a pin
delay it to the target, sized one at a time to land nearest. A buffer
that would land further off is taken out again, and a pin that the tree
reaches after its target stops the stage.

The lead was chosen from these runs, all with the flow's extraction and
the project's flat timing and budget checks:

========== ====== ================================================ ==========================================
Run        Lead   Result                                           Finding
========== ====== ================================================ ==========================================
n4-lead-1  195 ps budgets pass at func SS and FF; response minimum The new chain nets bore their buffers'
                  of ``g_bank[2]`` -10.7 ps at FF                  names, so the extracted SPEF named their
                                                                   nodes like pins of those buffers, and
                                                                   flat timing dropped the nets' parasitics
n4-lead-2  185 ps every group passes in both modes; flat SS        As above, which made flat timing read the
                  +6.0 ps, FF hold -0.4 ps at a response lane      partitions 5 ps early
n4-lead-3  175 ps flat func SS setup -6.9 ps at the dispatch input Nets renamed ``clknet_target_*``
n4-lead-4  185 ps flat func SS setup -7.8 ps, FF hold +8.4 ps      The block's port reference, which flat
                                                                   timing takes over every register, lies
                                                                   12 ps after the spine's own once the
                                                                   partitions run after it
n4-lead-5  195 ps flat func SS setup -7.3 ps, FF hold +8.2 ps      The reference register of flat timing is
                  (the north lanes +9.8 ps)                        a partition's, at 520.4 ps against the
                                                                   flow's 508.1 ps
n4-lead-6  195 ps ports timed from a reference 12 ps later in the  The dispatch inputs' window cannot take
                  flow: the flow itself ended at -2.0 ps           12 ps more
n4-lead-7  215 ps the tree stage stopped: one buffer took          A buffer is kept only where it brings the
                  ``g_bank[2]/clk`` 12.5 ps past its target        pin nearer, and the tolerance is 6 ps
n4-lead-8  215 ps every group and flat timing pass                 The layout of commit 8a6e57a
========== ====== ================================================ ==========================================

A later target gives the north copies' lanes more hold, but moves the
block's port reference after the spine's, so the dispatch inputs' setup
in flat timing was lost at every lead from 175 to 195 ps. Run n4-lead-6
timed the ports in the flow from the later reference, and the ingress
paths, which carry hold buffers for the dispatch inputs' minimum delay,
could not take it. The lead of 215 ps keeps the partitions' registers
about 5 ps ahead of the spine's mean, where the port reference stays
near the spine's, and the top's last hold repair takes the partitions'
own early delays 10% short in place of the SDC's 5%, which gives the
response lanes about 8 ps more hold at FF for some 800 hold buffers.

Results
-------

Run n4-lead-8 held the pins at 291.8 to 299.3 ps with the spine's
registers at 510.9 ps on average (the flow's extraction), and run rel22,
``make signoff PRODUCT=foremast_gmf_n4 SIGNOFF_RECORD=1`` on a clean
checkout of commit fb7e424, rebuilt that layout byte for byte, with the
partition equal to release 2.0's, in 92 minutes::

  signoff: done  gmf_bank_n4 (683 s): SIGNOFF PASS gmf_bank_n4: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  signoff: done  foremast_gmf_n4 (3487 s): SIGNOFF PASS foremast_gmf_n4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  insertion: pass  clk top to the partitions             4 pins  min  303.3  max  309.5 ps  limit 365.0 ps
  timing: pass  func SS no negative slack (setup 13.6 ps, hold 26.8 ps)
  timing: pass  func FF no negative slack (setup 152.9 ps, hold 5.5 ps)
  budgets: pass  func SS all 36 groups inside the partition's budgets
  budgets: pass  func FF all 36 groups inside the partition's budgets
  signoff: PASS  every level and check at 14:41:18

With sign-off's parasitics, the worst group of each kind:

=============================== ================ ================ ==================
Figure                          Release 2.0      Release 2.1      Release 2.2
                                (rel20)          (signoff-21)     (rel22)
=============================== ================ ================ ==================
Partition pins at SS            \-               274.2 to 300.7   303.3 to 309.5
Response minimum, SS (-10)      \-               -23.2            +1.6
Response minimum, FF (-10)      \-               -17.6            -7.9
Request maximum, SS (415)       449.0            364.3            359.3
Write bus maximum, SS (530)     524.5            492.1            500.4
Groups held at SS, both modes   35 of 36 (func)  34 of 36         36 of 36
Top sign-off setup, hold        +5.2, +3.9 ps    +10.0, +6.7 ps   +7.1, +5.8 ps
Flat func SS setup, FF hold     +7.7, +3.9 ps    +16.0, +6.7 ps   +13.6, +5.5 ps
Top cell area (sign-off)        7,885 um2        8,001 um2        8,149 um2
=============================== ================ ================ ==================

The top keeps about 800 more cells than the first build at a lead of
195 ps, most of them hold buffers that the ECO stage's trim keeps under
the deeper derate. Run equiv-22 is ``make PRODUCT=foremast_gmf_n4
equiv`` on the working build, whose final netlists equal release 2.2's:
the equivalence checker proves both levels equal to their RTL.

Not done: the budget check was not run again at leads of 185 and 195 ps
after the chain nets were renamed (runs n4-lead-4 and n4-lead-5 stopped
after flat timing failed); no ``--release`` run of release 2.2 was made;
the top's setup in sign-off (+7.1 ps) stays below the 10 ps aim.
