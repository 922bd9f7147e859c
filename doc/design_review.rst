Design review
=============

Before design work the plan was checked against the statement of work by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the hazards of the design. Rows R1 to R12 are faults that
a failing case showed in that first pass, and R13 to R15 came from a second
reading of the plan. ``plan.rst`` carries the fix of each. Rows R16 to R33
are faults that the flow and sign-off runs found later. Rows E1 to E5 are
faults found in the plan of releases 1.2 and 1.3 (spare cells and a
change in metal alone), and rows D1 to D3 in the plan of the four-bank
derivative (release 2.0), whose fixes the plan took before the work. Rows
F1 to F5 are faults found in releases 1.3, 2.0 and 2.1 against the
statement of work, fixed in releases 1.4, 2.1 and 2.2.

The last two columns name the test or run that covers each row and its
result as recorded in ``runs/``. The testbench runs (workload, hazards,
reset_clk and so on) are the tests of ``tb/foremast_gmf_tb.sv``, and
sign-off's bench check runs every one of them. A row is open until a
recorded run shows its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 17 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - Panels of 256 tokens over 8 experts of 32 rows gather in 1,024
       beats, but each refill takes 2,048 dispatch beats. The run settles
       at 0.5 row slices per cycle while a figure taken per panel read
       about 0.99. A 512-token panel cannot overlap its refill at all.
     - High
     - The header carries a pass count (1 to 16), and each panel is
       gathered once per pass. The figure is taken over the whole run with
       the gaps. The sustained workload uses 256-token panels in
       alternating slot halves with two passes, and its expert mix is set
       by R15.
     - workload and nopad runs, in the bench check of run top-signoff-4
     - Passed. The workload run reads 1.00 data slices per cycle over six
       panels (target 0.9), and sign-off's goal check passes.
   * - R2
     - The metadata of panel n+1 commits about 165 cycles into panel n,
       while its 2,048 dispatch beats run until about cycle 2,048. Started
       at commit (about cycle 1,035), the gather read about 40% of its
       beats from the rows of panel n-1, with clean ECC.
     - High
     - A panel starts only when the writes that its header counts have
       reached the SRAMs. A write into the half of the panel being gathered
       is held until that panel's last beat, padded or not, has passed the
       SRAM, and the index buffer is freed at the same point.
     - hazards run (metadata before data, late data, writes into the half
       being gathered, each beat checked against the model), in the bench
       check of run top-signoff-4
     - Passed
   * - R3
     - A write credit came back only when a write entry freed. Writes to
       the other slot half do not wait, so no credit returned and
       ``dsp_ready`` stuck low at the first beat of the third token.
     - High
     - Each write returns one credit when it reaches its SRAM, whether it
       waited or not.
     - full512 run, a dispatch-only 512-token panel at full rate followed
       by its gather, in the bench check of run top-signoff-4
     - Passed. The 4,096 dispatch beats go in at 1.00 beat per cycle.
   * - R4
     - The lane merge ORed registers that were assumed to be zero when
       idle. Clock gates and a gated synchronous reset leave old data
       there, so a beat to pair 2 followed by a beat to pair 0 delivered
       the OR of both, and an unreset station corrupted every beat from
       power-up.
     - High
     - Each lane takes each row's data through an AND-OR select driven by
       the pair number in the sideband delay line. Idle registers may hold
       stale data. The RTL assertion that each select is one-hot or zero
       was removed, because its select registers are undefined until the
       pipelined reset arrives and the random-start runs failed on it at
       the first edge.
     - alternate run (back-to-back beats to alternating pairs), and
       sign-off's gate-level runs from random start states, in run
       top-signoff-4
     - Passed. The gate-level runs pass 24 of 24.
   * - R5
     - The credit counter resets to zero, and the array returns credits
       only for beats that it receives. After ``rst_n`` alone with the
       feeder idle, no credit came back and the gather hung. Credits sent
       before a skewed release were lost.
     - High
     - ``arr_link_up`` is high while the egress is out of reset, and the
       array sends its buffer depth after each rise. A reset of the feeder
       alone drops the beats in flight.
     - reset_clk run (``rst_n`` alone while idle and in mid-traffic, with
       the array model following the link protocol, and the first beat
       after the reset), in the bench check of run top-signoff-4
     - Passed
   * - R6
     - ``reg_rst_n`` alone, between the ``clk`` side capturing a request
       and using its held address and data, cleared them and wrote 0 to
       address 0. ``rst_n`` alone cleared the read data while ``reg_clk``
       was sampling it.
     - Medium
     - The address, data and direction hold registers have no reset, and
       only the request, acknowledge and state flops are reset. An
       interrupted access completes with its original content or is not
       made.
     - reset_reg and reset_clk runs (each reset asserted in each cycle of a
       register write and read), in the bench check of run top-signoff-4,
       and sign-off's crossings check with the handshake listed, in run
       top-cdc-1
     - Passed
   * - R7
     - The kit's SRAM models OR a write into the old row and drive X on
       idle cycles. The third panel into one half read back the OR of old
       and new data with false double errors, and the first gather after
       power-up read X.
     - Medium
     - The project writes a model for each macro name, in which a write
       replaces the row and the output holds while idle, and names it for
       sign-off and netlist simulation.
     - workload run over at least three panels into each half, in the
       bench check of run top-signoff-4, and the latency simulation of the
       flat routed netlist in run top-checks-1
     - Passed. Every bank's read reaches the array port 9 cycles after
       issue in the netlist.
   * - R8
     - At a panel boundary the first descriptor left only at panel start,
       2 cycles before its first beat, so the array waited for almost the
       whole weight load at each panel.
     - Medium
     - The sequencer stays one expert ahead across passes and panels, in
       gather order.
     - workload run, with the loader model checking descriptor order and
       how early each descriptor arrives, across panels too, in the bench
       check of run top-signoff-4
     - Passed
   * - R9
     - 380 ps at the top plus 250 ps in the partition is 630 ps, or 662 ps
       with the 5% late derate, against the 650 ps cap. A trunk of about
       680 um with RVT buffers on M5 takes about 490 ps.
     - High
     - The budget is read at SS with the derate, as 360 ps at the top and
       250 ps in the partition with 40 ps left for the view's clock-port
       offset. The trunk runs on M7 with LVT buffers, the partition clock
       pin is at the middle of its spine edge, and the views are written
       without ``set_driving_cell`` on ``clk``.
     - insertion-delay check across both levels at SS with the derates,
       in run top-checks-1
     - Passed. 518 to 578 ps at partition flops and SRAMs and 547 to
       614 ps at spine flops (650), 186 to 230 ps inside the partitions
       (250) and 331 to 349 ps to the partition pins (360).
   * - R10
     - With bumps at a 40 um pitch, each VDD bump fed 8 to 9 mW of
       partition power. The drop from bump to partition pin came to 2.6 to
       3.0%, and with 0.8% inside the partition the total was 3.4 to 3.8%
       against 3%.
     - High
     - Bumps at a 30 um pitch, VDD and VSS alternating, given to sign-off
       as pad areas on the M9 straps. The limit is split as 0.5% in the
       partition and 2.5% at the top.
     - sign-off's ir check at both levels with the bump sources, in runs
       bank-signoff-2 and top-signoff-4
     - Passed. The partition drops 0.24% (VDD) and 0.23% (VSS), and the
       top 2.01% with every bank busy.
   * - R11
     - Sizing at 62% from the synthesized netlist left out about 6,300
       SRAM hold buffers, the swap to scan flops and the 8 to 24% growth
       up to routing, so a partition of 150 by 172 um would end at 66 to
       68%.
     - Medium
     - The partition is sized from the scan netlist plus the hold buffers
       plus 15%, and the spine and the 1.6:1 shape are derived from it.
       Each lane is one bus that passes all rows.
     - floorplan check on the routed partition, in run bank-final-2
     - Passed. The utilisation is 61.5% (62%).
   * - R12
     - With six banks a third of each bank's rows go unused, 120 SRAMs
       where about 90 would do.
     - Low
     - None for this release, which builds eight banks. The plan notes it
       for a derivative.
     - None, as the case does not arise at eight banks
     - Not applicable
   * - R13
     - A later panel could overwrite a complete panel not yet gathered.
       Dispatch sends panel A to slots 0 to 255, panel B to 256 to 511 and
       the first beat of panel C to slot 0, all before the metadata of A
       arrives, and C's beat replaces A's slot 0.
     - High
     - Dispatch beats are assigned to panels in metadata order. The port
       accepts no beat before its panel's header has loaded, and holds a
       beat whose slot half an earlier panel still reads until that
       panel's last beat, padded or not, has passed the SRAM.
     - hazards run (panels A, B and the first beat of C offered before
       the metadata of A), in the bench check of run top-signoff-4
     - Passed
   * - R14
     - After a reset of the feeder alone, the weight loader could keep a
       stale descriptor, since the sequencer runs one expert ahead. Each
       later expert would then get the weights of the one before it, with
       no error.
     - High
     - The weight loader discards every accepted descriptor whose expert
       has not yet had its first beat when ``arr_link_up`` falls. This is
       an integration rule at the loader, given in ``interface.rst``, and
       the testbench's loader model follows it through the reset.
     - reset_clk run, in the bench check of run top-signoff-4
     - Passed in the testbench. The rule itself must be kept by the
       loader, which this project does not build.
   * - R15
     - The throughput figure counted mostly padding. Routing 256 tokens to
       two of 64 experts gives about 8 rows per expert, so about 24 of
       every 32 beats are padded, and a fault that limits data reads to
       0.75 per cycle still read 0.92.
     - High
     - The figure counts only data beats. The sustained workload uses full
       tiles, with 256 tokens in random order, each routed to two of 16
       experts (32 rows for each expert), and two passes. The 64-expert
       random run prints both rates.
     - workload and random64 runs, in the bench check of run
       top-signoff-4
     - Passed. The workload run reads 1.00 data slices per cycle with no
       padded beat. The random64 run reads 0.27 data slices and 1.00 beats
       per cycle (``runs/signoff.csv``).
   * - R16
     - A signal wire that ends at a data SRAM's pin edge stops 36 nm from
       the M4 pad of the via under the partition's M5 strap there, where
       the deck asks 40 nm end to end (M4.S.2). The top's DRC found 92
       such markers in its sampled windows, all at the pin edge of the
       data0 SRAMs of each partition. The router does not flag it, and the
       partition's own sign-off sampled none of these places.
     - High
     - The partition's grid script finds each SRAM's signal pin span by
       query and removes the M4-M5 strap vias within 48 nm of it (108 at
       each data0 SRAM, none elsewhere).
     - the kit deck over every SRAM pin edge of the partition, and
       sign-off's DRC of the top in run closure-1
     - Closed. 132 markers before and none after at the pin edges, and
       none in the top's sampled windows of closure-1.
   * - R17
     - Flat timing of both levels misses hold at FF on inputs. The port
       budgets are taken against the mean clock arrival, which in the flat
       design takes in the 22,456 partition flops and lies earlier than
       the arrival that the top's own view finds, so every input's minimum
       delay starts earlier against its capturing flop.
     - High
     - The ECO repairs the inputs' hold 8 ps early. Aiming the input flops
       15 ps ahead of the tree broke the ingress clock gate's enable by
       56 ps and was taken back. The partition built to its derived
       budgets clocks its registers later inside, which narrowed the gap,
       and the flow now times each corner's port paths against that
       corner's own reference register (R24).
     - the project's flat timing, in runs top-flat-3, closure-1,
       top-grid-2 and closure-2
     - Closed. -1.7 ps at nine inputs in top-flat-3, -0.3 ps at one input
       in closure-1, +1.4 ps at FF in closure-2 with sign-off's
       extraction.
   * - R18
     - Every minimum input delay of the partition is 0 against the mean
       clock arrival, so the partition repairs its own hold against any
       arrival after that edge. About 4,660 hold buffers went into each
       partition.
     - Medium
     - The minimum budgets are the stations' shortest delivery at FF less
       25 ps, in both modes (``constraints/gmf_bank_budgets.tcl``), and
       ``make check-budgets`` measures the delivery on the flat layout.
     - runs bank-signoff-3 and the budget check of the release layouts
     - Closed for the minima: 1,716 hold buffers, and every minimum is
       delivered. The write and response maxima are not delivered by the
       top, which stays open under ``check-budgets``.
   * - R19
     - M1 covers a V0 on all four sides at some input pins in the spine
       (V0.M1.AUX.3): the router reaches the pin by a V1 beside it and an
       M1 stub back over it, and where the stub crosses the end of the
       pin's arm, the cell's own V0 under it is covered on every side. Run
       closure-2 had 4, at AO21x1 A1, OR2x2 B and AOI21x1 A2; a partition
       built with the wider write budgets had 1.
     - High
     - Both levels route with every V1 held inside its M1 pin
       (``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``), so the
       router draws no M1 over a pin. Three earlier fixes were not kept:
       routing from M2 up, rerouting the nets that a check finds, and
       barring AOI21x1 and OAI21x1 from the spine.
     - sign-off's DRC of the top, in runs top-signoff-4, closure-1,
       closure-2 and top-pins-1, and of the partition in bank-signoff-4
     - Closed in run top-pins-1: no V0.M1.AUX.3 marker in sign-off's 639
       windows of the top, and no other rule beyond a stock block's.
   * - R20
     - No test reaches the correction of data bits other than 0 and 1,
       because ``ECC_INJECT`` can store only the syndromes of bit 0 and of
       bits 0 and 1. Six mutants of ``gmf_ecc_decode`` that change that
       correction survive.
     - Medium
     - The SRAM models take upsets from a package that a bench sets, and
       the partition's own bench, now its design bench, puts a single
       error at every data and check bit and double errors across them.
     - sign-off's mutant check of the partition, in run bank-signoff-3
     - Closed. 30 of 30 mutants and 20 of 20 in control logic.
   * - R21
     - An ``ECC_INJECT`` write in the cycle in which a dispatch beat takes
       the mode still pending from an earlier write is lost: the beat
       takes the old mode, and the clear one cycle later wipes the new
       one.
     - Low
     - None in this release, since the RTL is frozen. The interface states
       the outcome and asks software to write ``ECC_INJECT`` only while it
       reads 0.
     - a scratch testbench of the interface review, not kept
     - Open, documented in ``doc/interface.rst``.
   * - R22
     - With every partition at the power of its own workload run (every
       SRAM busy), the top's static drop on VSS is 2.58% against 2.5%, with
       VDD within its limit. The 15 bump columns give VSS one column fewer
       than VDD.
     - Medium
     - M8, which carries each partition's current across to the bump
       columns, has 2 um straps at a 6 um pitch in place of 1.6 um at
       10 um. Widening M9 from 1.6 to 3 um gained only 0.07 points.
     - sign-off's ir check of the top, in runs closure-1, top-signoff-5,
       top-grid-2 and closure-2
     - Closed. VSS 1.92% and VDD 1.14% in closure-2.
   * - R23
     - The 3 um M9 straps of run top-signoff-5 are wider than the kit's
       2 um maximum for M9. The deck's rule as written flags only widths
       over 4 um, so sign-off's DRC passed them.
     - Medium
     - M9 and M8 straps are 2 um wide, with 1 um between wide straps.
     - the strap widths in ``flow/foremast_gmf/straps.tcl``, read against
       the kit's rule text; no check of the project measures it
     - Closed in the layout of run top-grid-2.
   * - R24
     - The flow timed both corners in one session against one reference
       register for the port budgets, while sign-off times each corner
       alone against the register nearest that corner's mean. The port
       paths read up to 9 ps apart, so the flow repaired misses that
       sign-off did not see and left some that it did.
     - Medium
     - In the flow the SDC counts the maxima from the slow corner's mean
       register and the minima from the fast corner's.
     - sign-off's slack check against the flow's final timing, in run
       top-grid-2
     - Closed. +7.0 ps setup and +10.8 ps hold in sign-off against +4.4
       and +11.1 ps by the flow.
   * - R25
     - The project's flat timing and insertion checks took a clock net of
       more than 64 registers to mean that no tree was built, and then
       timed with ideal clocks. A routed top with a leaf of 65 registers
       passed flat timing with 57 ps of setup that it does not have.
     - High
     - The bound is 500 registers, far above any leaf and far below the
       root net before the tree.
     - the project's flat timing on the layout of run top-grid-2
     - Closed. +17.2 ps setup and +2.0 ps hold with the clocks
       propagated.

   * - R26
     - The project's flat shift sessions held every clock gate's test
       enable at 1, and the timer passes no clock edge through such a
       gate: 31,082 of 35,422 register clock pins had no clock in the
       layouts of run closure-2, so flat shift timing passed on an eighth
       of the registers and the shift budgets read no path for two groups.
     - High
     - Each flat session holds a gate's test enable at 0 where the mode
       holds it at 1, which passes the clock as the open gate does, drops
       the gate's enable check, and fails when any register is left
       without a clock. The timing self-test sees it fail with the gates
       held shut.
     - the project's flat timing and budget checks on the layouts of run
       closure-2 (run top-budgets-2)
     - Closed. Shift SS setup +520.0 ps, hold +26.7 ps; shift FF hold
       +10.8 ps, with every register clocked.
   * - R27
     - Three maximum port budgets of the partition were those of the first
       floorplan and were not delivered by the top (write up to 97 ps,
       response 61 ps, functional scan inputs 49 ps over), and the shift
       scan budgets of 2 ns left no room for the top's wire behind the
       block's own 2 ns.
     - Medium
     - The write valid bit, which enables the write clock gate, keeps
       360 ps; the write bus takes 490 ps, the response data 490 ps (450 ps
       until a later build delivered 470.4 ps), the functional scan inputs
       440 ps, and the shift scan ports 2.6 ns, each the top's delivery
       with about 30 ps to spare (``doc/integration.rst``).
     - the project's budget check in run top-budgets-2, and the
       partition's sign-off at the new budgets in run bank-signoff-4
     - Closed. All 72 groups pass in both modes at SS and FF in runs rel6
       and rel7, whole ``make signoff`` runs.
   * - R28
     - The top's ECO repaired slew on the placement's wire estimate and
       then routed. A write bus net that it buffered in the spine read
       183 ps of slew by the estimate and 326 ps in sign-off (limit
       320 ps at SS), since its route jogs on M2 to M4 beside the
       partitions, and the top failed sign-off's electrical check
       (run rel5).
     - High
     - After its first route the ECO extracts the routed layout, repairs
       each pin over its slew or capacitance limit on the extracted
       wires, routes only the changed nets around the standing wires and
       extracts again, up to three rounds, and stops with an error if a
       pin is still over its limit.
     - sign-off's electrical check in runs top-eco-2, rel6 and rel7
     - Closed. Worst slew 301.1 ps at SS, no pin over its limit.
   * - R29
     - The hold repair pads every endpoint that meets hold narrowly, and
       the repairs of the tree and global-route stages left the dispatch
       inputs 33 to 42 ps of hold at FF behind four to six hold buffers
       each, while their setup at SS stood at -7 to +3 ps by the flow's
       timer. The top's setup margin was +3.1 ps in sign-off (run rel5),
       against an aim of 10 ps.
     - Medium
     - In its first round the ECO takes hold buffers out of the port
       inputs' paths under 20 ps of setup, one at a time from the
       endpoint, while the worst hold through each stays at 20 ps or
       more, then repairs hold against the flat reference again with a
       margin just under zero, which adds no padding.
     - sign-off's slack check and the project's flat timing in runs
       top-eco-2, rel6 and rel7
     - Closed as a fault: 154 buffers out, setup +9.0 ps at SS and hold
       +6.5 ps at FF in sign-off. The 10 ps aim is not reached; the
       record in ``runs/closure.rst`` says what limits it.
   * - R30
     - The top bench accepted ``arr_link_up`` rising up to the eighth
       edge after ``rst_n`` rises, where the interface gives the sixth,
       or the seventh when the release meets the synchroniser's setup
       window. A reset synchroniser whose first stage is held at 1
       releases one edge early, and that control mutant survived the
       top's mutant check (run rel6).
     - Low
     - The bench fails a rise before the sixth or after the seventh
       edge. A copy of the RTL with that stage held at 1 failed the
       reset_clk run at each of its four releases.
     - the mutant check of run rel7
     - Closed. Caught by the latency run in rel7's mutant check: control
       19 of 20, all 28 of 30.
   * - R31
     - Hold buffers stood far beyond their cause: the scan chains crossed
       clock gating domains at most of their hops, the tree and
       global-route stages repaired hold on estimates with margins, and
       the router's repair padded every endpoint that met hold narrowly.
       Release 1.0.1 (run rel9) held 805 hold buffers in each partition
       and 19,554 at the top, 615 of the partition's on paths that kept
       their own delay and 9 ps more once extracted.
     - Medium
     - Chains walk one gating domain at a time; each ECO trims the hold
       buffers that the extracted layout does not need; every hold
       repair asks its margin through the hold uncertainty with the
       repair's own margin just under zero (``doc/plan.rst``, Clock
       arrivals and hold).
     - ``make census-LEVEL`` and sign-off's slack check on the layouts of
       release 1.1 (runs record-10-bank, record-10-top and rel10)
     - Closed. 240 hold buffers in each partition and 3,948 at the top
       (runs dev-bank-6 and dev-top-4, whose layouts are release 1.1's);
       both levels signed off with the release bars (rel10), top setup
       +8.7 ps and hold +7.6 ps.
   * - R32
     - The partition's M5 straps were counted from the die's west edge
       while its SRAM columns stand from the east edge, so a narrower
       outline slid the channels against them: at 138.672 um the second
       channel's rows lost one of their four ground straps and the drop
       read 0.515% of the 0.5% share (runs rel8 and n3-ir).
     - Medium
     - The grid sets its M5 straps out from the east data column, found
       by query, so every channel keeps four ground and four supply
       straps at any width.
     - sign-off's ir check at 137.808 um (runs record-10-bank and rel10)
     - Closed. Four of each in both channels at 137.808 um; drop 0.34%
       VDD and 0.31% VSS (record-10-bank), and the ir check passes in
       rel10.
   * - R33
     - The SRAMs' 50 ps hold is met by buffers at their inputs: their
       branch leads the registers that drive them by about 17 ps at FF,
       and five trials to clock it earlier (runs tap-1 to tap-5) came
       out no earlier, because the tree builder balances every branch
       against the registers.
     - Low
     - Kept; the census gives the class's count and the lead at each
       build (``flow_report_macro_lead``).
     - ``make census-gmf_bank``
     - Open as a cost, not a fault: 200 buffers at the SRAM inputs of
       each partition in release 1.1.

   * - E1
     - The RTL was to change in the tree and the base to be taken from
       the repository's history, so a clean checkout without history
       could not rebuild the base, and the latest commit could no longer
       sign off release 1.2.
     - High
     - Release 1.2's RTL, bench and scripts stay in the tree. The change
       is a patch in ``eco/``, applied to a copy under the build folder,
       and the ECO has its own configuration, ``foremast_gmf_eco``, with
       the same locked limits, a ``[frozen]`` table and its own targets.
     - ``make signoff`` runs ``gmf_bank``, ``foremast_gmf`` and
       ``foremast_gmf_eco``; the ECO's sign-off run (``eco.rst``)
     - Closed. Run rel13, ``make signoff SIGNOFF_RELEASE=1`` on a clean
       checkout of commit 6c69282, rebuilt release 1.2 equal to its
       digests and signed off all three levels with every project check
       passing (``eco.rst``).
   * - E2
     - The bench was to be unlocked and changed with the RTL, so the
       tests of the patch would come from its author, and a new run would
       exceed the twelve that sign-off allows.
     - High
     - The tree's bench stays locked. The interface states both
       revisions first (commit eed84c0), and the model and test change
       (``eco/bench.patch``) was written from it without the RTL patch;
       the new cases go into the ``ecc`` run.
     - ``foremast_gmf_eco``'s bench and gate-level runs
     - Closed. The new cases fail on release 1.2's RTL and pass on the
       patched RTL; bench, gatesim, coverage and mutants pass
       (``eco.rst``).
   * - E3
     - "62% within 0.3 points" let 62.2% through, which the project's
       floorplan check fails at more than 62.0%.
     - Medium
     - Utilisation at or below 62.0% and above 61.7%, in whole 0.432 um
       steps.
     - the floorplan check on the routed partition
     - Closed. 61.8% with the spare cells at 137.808 um (rel12).
   * - E4
     - The router moves neighbours and clock trunks in an ECO, so "only
       the touched nets" would have been claimed with nothing behind it,
       and the clock wiring behind the flat hold margin could change.
     - Medium
     - Every wire but the patch's is held as special wiring in a scratch
       session, and the patch's wiring is spliced in; a goal on
       ``nets_rerouted`` at the patch's count of nets (42 in release 1.4).
     - ``foremast_gmf_eco``'s frozen check and its ``nets_rerouted`` goal
     - Closed. 14 nets rerouted in release 1.3 and 42 in release 1.4,
       clock tree and base layers unchanged (``eco.rst``,
       ``release_1.4.rst``).
   * - E5
     - ``[frozen]`` compares the patch with whatever base is rebuilt, so
       a changed tool or setting could rebuild a base that is not the
       signed-off release 1.2, and frozen would still pass.
     - Medium
     - Release 1.2's record keeps the SHA-256 digests of each level's
       final DEF, netlist and GDS (``runs/release_1.2.sha256``), and the
       ECO stage stops when the rebuilt base differs.
     - the ECO stage's digest check; sign-off's fault ``changed_base``
     - Closed. The check stopped on an altered digest, and rel12's clean
       build equals the digests byte for byte.

   * - D1
     - The bench fixed eight banks (the model's pair count, 41 scan
       chains, the name of the design under test), and sign-off's bench
       may neither override the design's parameters nor read inside it.
       Locked, the first edit fails the lock check at every level.
       Unlocked, the derivative's RTL author could write the tests that
       judge that RTL, the fault of E2.
     - High
     - The benches and the model take the bank count, set count, row
       width and design name from defines in each level's design file
       (``GMF_TB_BANKS``, ``GMF_TB_SETS``, ``GMF_TB_ROW_BITS``,
       ``GMF_TB_DUT``). The change is written from the specification
       alone, apart from the derivative's RTL, and the logs
       of every eight-bank run before and after it, on release 1.2's RTL
       and on the patched copy, are compared. The bench is locked again
       at release 2.0.
     - ``signoff run --only lock,design,bench`` at all five levels; the
       log comparison in ``runs/bench_banks.rst``
     - Closed. The logs of all 30 eight-bank runs match line for line
       before and after, on release 1.2's RTL and on the patched copy;
       design and bench pass at every level, and both derivative levels
       sign off with their own benches (runs n4p-record-bank and
       n4p-record-top). The bench's lock is the specification owner's.
   * - D2
     - At four banks the tenth row bit pushed the fields of
       ``ECC_LAST_ERROR`` up one place and cut off the valid bit (slot 7,
       chunk 3, half 0: bank row 519 read 0x00000207 against
       0x80000007). The partition bench drove nine row bits and two sets,
       so sets 2 and 3 (8 of 20 SRAMs) were never written or read at the
       level that signs them off, and a mutant of row bit 9 in the set
       decode survived.
     - High
     - At four banks ``ECC_LAST_ERROR`` is [9:0] row, [11:10] bank, [12]
       uncorrectable, [31] valid (the bank field's width follows the row
       width in ``gmf_reg_file``). The model forms the bank row as
       ``(j div NP) * 512 + s``. The partition bench covers all 1,024
       rows and four sets, with distinct data at one row of every set.
     - At four banks, the ``ecc`` run with errors in chunks 2 and 3 of
       both halves; the partition's collide, upset and workload runs over
       sets 2 and 3
     - Closed. Those runs pass at four banks, the partition's coverage is
       100% of lines and branches and its mutants pass sign-off's bars
       (run n4p-record-bank).
   * - D3
     - ``eco/bench.patch`` replaced the bench's ID line with an
       eight-bank constant. Once that line takes the bank count, the hunk
       is rejected and ``make eco-source`` fails, so release 1.3 could no
       longer rebuild. Left alone, the derivative's bench expects
       0x474D0208 against the RTL's 0x474D0204 and three runs fail.
     - Medium
     - ``eco/bench.patch`` is rebased onto the bank-aware bench, with the
       expected ID formed from the revision and the bank count. Release
       1.3's digests do not depend on the bench.
     - CI's ECO source, bench and mutant steps at eight banks; the
       derivative's ``regs`` and ``reset_reg`` runs reading 0x474D0204
     - Closed. ``make eco-source`` applies the rebased patch, the ECO
       level's 12 runs pass with their logs unchanged, the derivative's
       runs read 0x474D0204, and a clean build of commit d15eabc equals
       both releases' digests (run v8-2).
   * - F1
     - ``rst_n`` falls between edges 91 and 92, so the ``clk`` reset takes
       effect at edge 94. ``meta_ready`` and ``wsd_valid`` fall there, but
       ``dsp_ready``, ``arr_valid`` and ``arr_link_up`` stay high in cycle
       94: a beat offered then is taken at edge 95 by the ingress in
       reset, and a credit sent then counts at the array and is lost.
     - High
     - The three registers are cleared with ``rst | rst_next``
       (``eco/reset_rtl.patch``), so they fall on the edge at which
       ``rst`` rises. Gating the outputs with ``rst`` missed the array
       port's 250 ps output budget by 75.7 ps in metal.
     - ``reset_clk`` run (``eco/reset_bench.patch``): ports judged from
       the third edge, and a beat, a word and credits offered into a
       reset
     - Closed. The run fails on release 1.3's RTL and passes on the
       patched RTL (``release_1.4.rst``).
   * - F2
     - Flat timing reads the top's SDC, which derated only the index SRAMs
       by 10%, so the 80 bank SRAMs of either product were timed at 5%,
       and the top's hand-off SDC had the same gap.
     - Medium
     - Both top SDCs derate the partitions' SRAMs wherever their views are
       loaded, and the hand-off session loads them before it writes the
       SDC.
     - Flat timing, which now prints the worst path from the partitions'
       SRAMs; the hand-off SDC
     - Closed. The worst path from a bank SRAM of the four-bank product
       reads 96.4 ps at func SS in place of 107.3 ps (``release_1.4.rst``).
   * - F3
     - The floorplan check judged the partition's utilisation against
       62.0% alone, so a partition widened back to 142.128 um (about
       59.9%) passed the target "above 61.7%".
     - Medium
     - The verdict also fails at or below 61.7%.
     - Floorplan selftest case ``utilisation floor``
     - Closed. The routed partition made 3% taller fails at 60.06%.
   * - F4
     - CI built every level to its final layout but judged no slack, so
       layouts with negative slack and no DRC fault (runs spares-2,
       n4-top-2, n4p-top-1) would have passed.
     - Medium
     - ``make check-slack-LEVEL`` times each final layout at SS and FF, and
       CI runs it on all five levels, each listable in
       ``signoff/pending``.
     - CI steps ``slack_*``
     - Closed. The check fails on the four-bank partition's routed layout
       before its ECO stage (hold -21.6 ps at SS) and passes on every
       final layout (``release_1.4.rst``).
   * - F5
     - The derivative's port budgets were taken from one build of its top,
       whose tree reached the partition clock pins at 256 to 358 ps over
       the builds and up to 27 ps apart within one, so each rebuild moved
       a group out of its budget: the request maximum of ``g_bank[0]`` in
       release 2.0, the response minimum of ``g_bank[0]`` and
       ``g_bank[2]`` in release 2.1.
     - High
     - The tree stage holds every partition clock pin at the spine
       registers' mean arrival at SS less 215 ps, and the last hold repair
       takes the partitions' early arcs with a 0.90 derate, so that the
       response lanes beside the north copies keep their hold
       (``constraints/gmf_bank_clock.tcl``).
     - The project's budget check and flat timing on the derivative's top
     - Closed. All 36 groups hold in both modes at SS and FF, and flat
       timing passes, with sign-off's parasitics (run rel22,
       ``release_2.2.rst``).

The first pass also held these points on paper, and the runs have since
checked them. The bank map is free of conflicts at eight, six and four
banks and keeps the two slot halves in separate SRAM sets, and every
bank's read reaches the array port in 9 cycles in the flat routed netlist
(run top-checks-1). The partition's spine-edge pins (about 1,060 on M4 and
M6) and the north-edge ports (about 1,100 on M5 and M7) fit their edges,
and sign-off's routing check passes at both levels. The port delays close
with ordinary buffering at each level (runs bank-signoff-2 and
top-signoff-4), but the hold at the boundaries did not, as rows R17 and
R18 record.
