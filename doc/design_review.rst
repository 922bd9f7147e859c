Design review
=============

Before design work the plan was checked against the statement of work by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the hazards of the design. Each row below is a fault shown
by a failing case, and ``plan.rst`` carries its fix. Rows R13 to R15 came
from a second reading of the plan. No testbench run or flow check exists
yet, so each row that names one is marked not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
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
     - workload and nopad runs (not run yet)
   * - R2
     - The metadata of panel n+1 commits about 165 cycles into panel n,
       while its 2,048 dispatch beats run until about cycle 2,048. Started
       at commit (about cycle 1,035), the gather read about 40% of its
       beats from the rows of panel n-1, with clean ECC.
     - High
     - A panel starts only when the writes that its header counts have
       reached the SRAMs. A write into the half of the panel being gathered
       is held until that panel's last read, and the index buffer is freed
       at the same point.
     - hazards run, metadata before data, late data and writes into the
       half being gathered, each beat checked against the model (not run
       yet)
   * - R3
     - A write credit came back only when a write entry freed. Writes to
       the other slot half do not wait, so no credit returned and
       ``dsp_ready`` stuck low at the first beat of the third token.
     - High
     - Each write returns one credit when it reaches its SRAM, whether it
       waited or not.
     - full512 run, a dispatch-only 512-token panel at full rate followed
       by its gather (not run yet)
   * - R4
     - The lane merge ORed registers that were assumed to be zero when
       idle. Clock gates and a gated synchronous reset leave old data
       there, so a beat to pair 2 followed by a beat to pair 0 delivered
       the OR of both, and an unreset station corrupted every beat from
       power-up.
     - High
     - Each lane takes each row's data through an AND-OR select driven by
       the pair number in the sideband delay line. Idle registers may hold
       stale data.
     - alternate run (back-to-back beats to alternating pairs), and
       sign-off's gate-level runs of the workload from three random start
       states. The RTL assertion that each select is one-hot or zero was
       removed, because its select registers are undefined until the
       pipelined reset arrives and the random-start runs failed on it at
       the first edge.
   * - R5
     - The credit counter resets to zero, and the array returns credits
       only for beats that it receives. After ``rst_n`` alone with the
       feeder idle, no credit came back and the gather hung. Credits sent
       before a skewed release were lost.
     - High
     - ``arr_link_up`` is high while the egress is out of reset, and the
       array sends its buffer depth after each rise. A reset of the feeder
       alone drops the beats in flight.
     - reset_clk run, ``rst_n`` alone while idle and in mid-traffic with
       the array model following the link protocol, and the first beat
       after the reset (not run yet)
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
     - reset_reg and reset_clk runs, each reset asserted in each cycle of a
       register write and read (not run yet)
   * - R7
     - The kit's SRAM models OR a write into the old row and drive X on
       idle cycles. The third panel into one half read back the OR of old
       and new data with false double errors, and the first gather after
       power-up read X.
     - Medium
     - The project writes a model for each macro name, in which a write
       replaces the row and the output holds while idle, and names it for
       sign-off and netlist simulation.
     - workload run over at least three panels into each half, and the
       netlist latency simulation (not run yet)
   * - R8
     - At a panel boundary the first descriptor left only at panel start,
       2 cycles before its first beat, so the array waited for almost the
       whole weight load at each panel.
     - Medium
     - The sequencer stays one expert ahead across passes and panels, in
       gather order.
     - workload run, with the loader model checking descriptor order and
       how early each descriptor arrives, across panels too (not run yet)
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
     - insertion-delay script at both levels and flat, at SS with the
       derates (not run yet)
   * - R10
     - With bumps at a 40 um pitch, each VDD bump fed 8 to 9 mW of
       partition power. The drop from bump to partition pin came to 2.6 to
       3.0%, and with 0.8% inside the partition the total was 3.4 to 3.8%
       against 3%.
     - High
     - Bumps at a 30 um pitch, VDD and VSS alternating, given to sign-off
       as pad areas on the M9 straps. The limit is split as 0.5% in the
       partition and 2.5% at the top.
     - sign-off ir at both levels with the bump sources (not run yet)
   * - R11
     - Sizing at 62% from the synthesized netlist left out about 6,300
       SRAM hold buffers, the swap to scan flops and the 8 to 24% growth
       up to routing, so a partition of 150 by 172 um would end at 66 to 68%.
     - Medium
     - The partition is sized from the scan netlist plus the hold buffers
       plus 15%, about 160 by 172 um, and the spine (about 110 um) and the
       1.6:1 shape are derived from it. Each lane is one bus that passes
       all rows.
     - floorplan check script on the placed and routed partition,
       utilisation against 62% (not run yet)
   * - R12
     - With six banks a third of each bank's rows go unused, 120 SRAMs
       where about 90 would do.
     - Low
     - None for this release, which builds eight banks. The plan notes it
       for a derivative.
     - none, as the case does not arise at eight banks
   * - R13
     - A later panel could overwrite a complete panel not yet gathered.
       Dispatch sends panel A to slots 0 to 255, panel B to 256 to 511 and
       the first beat of panel C to slot 0, all before the metadata of A
       arrives, and C's beat replaces A's slot 0.
     - High
     - Dispatch beats are assigned to panels in metadata order. The port
       accepts no beat before its panel's header has loaded, and holds a
       beat whose slot half an earlier panel still reads until that
       panel's last read has passed the SRAM.
     - hazards run (not run yet)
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
     - reset_clk run (not run yet)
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
     - workload and random64 runs (not run yet)

These points held when they were worked through on paper. The bank map is free of
conflicts at eight, six and four banks and keeps the two slot halves in
separate SRAM sets. No hop of the read pipeline is longer than about
400 um, which fits a cycle at SS with OCV. The partition's spine-edge pins
(about 1,060 on M4 and M6) and the north-edge ports (about 1,100 on M5 and
M7) fit their edges. The port delays and the hold at the boundaries close
with ordinary buffering.
