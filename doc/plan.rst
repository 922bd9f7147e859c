Plan
====

foremast-gmf feeds activation rows to one 128x128 FP8 weight-stationary
systolic array for grouped-expert matrix multiplication. It takes token
rows from the dispatch network, holds a 512-wide FP8 K panel for up to 512
tokens, and streams the rows to the array in expert-sorted tiles of 32
rows, one 1024-bit row slice per cycle. Ahead of each change of expert it
sends the weight loader a descriptor of the next expert. The die carries
16 such slices, each a feeder and its array.

The block is built in the ASAP7 PDK for 1.4 GHz (714 ps) at the SS corner.
The statement of work planned about 280,000 cells. The first synthesis
gave 8,890 cells per partition and 35,681 in the spine, about 107,000 in
all, with ``NUM_BANKS`` at its largest value of 8. It has 82 SRAM macros, in a top level that
holds the spine logic and eight placements of one hardened bank partition
with ten SRAMs each. You will find the ports, formats, register map and
resets in ``interface.rst``, and the modules, files and signals between
units in ``units.rst``.

Levels, names and modes
-----------------------

=================== ==============================================================
Item                Name
=================== ==============================================================
Top level           ``foremast_gmf`` (spine and partitions), ``signoff/foremast_gmf.toml``
Partition           ``gmf_bank``, one abstract placed eight times, ``signoff/gmf_bank.toml``
Derivative          ``foremast_gmf_n4`` with four ``gmf_bank_n4``, ``signoff/foremast_gmf_n4.toml``
                    and ``signoff/gmf_bank_n4.toml``
Sizing parameter    ``NUM_BANKS`` on the top, 8 or 4, from the define ``GMF_NUM_BANKS``
Main clock          ``clk``, 714 ps (1.4 GHz)
Register clock      ``reg_clk``, 2857 ps (350 MHz), asynchronous to ``clk``
Functional mode     ``func``, both clocks at speed
Shift mode          ``shift``, scan shift with all clocks at 5 ns (200 MHz)
Resets              ``rst_n`` for the ``clk`` domain, ``reg_rst_n`` for the ``reg_clk`` domain
Port prefixes       ``arr_`` array, ``wsd_`` descriptors, ``dsp_`` dispatch, ``meta_`` metadata,
                    ``reg_`` registers, ``scan_`` and ``test_mode`` for test
=================== ==============================================================

The limits in ``signoff/*.limits.toml`` use these names. The partition has
only ``clk``, its synchronous reset ``rst``, scan ports and its request and
response ports. ``NUM_BANKS`` elaborates at 8 (``foremast_gmf``) and 4
(the derivative ``foremast_gmf_n4``), as Four-bank derivative describes.

Data organisation
-----------------

A token occupies one of 512 slots. Its 512 bytes form four row slices, one
for each K chunk, and each row slice is split into two 64-byte halves.
Half 0 is stored in an east bank and half 1 in the west bank of the same
pair, at the same bank row. The pair is the slot plus the chunk, modulo
the number of pairs, and with eight banks the bank row is the slot. The map
is given in full under Data organisation in ``interface.rst``.

A bank row holds 512 data bits and 64 check bits as eight (72,64) Hsiao
SEC-DED words. Rows 0 to 255 are SRAM set 0 and rows 256 to 511 are set 1.
Each set contains four ``fakeram_256x128`` for the data and one
``fakeram_256x64`` for the check bits, so a partition contains ten SRAMs.
The expert-sorted index list is kept in two ``fakeram7_256x32`` in the
spine, which brings the block to 82 macros.

The map is free of bank conflicts by construction. A row slice is one read
in each of the two banks of one pair, and its two halves lie in different
banks, so the gather can issue one slice per cycle in any token order.
Adding the chunk to the slot spreads the reads of one chunk over all four
pairs. The low slot half (slots 0 to 255) and the high slot half (256 to
511) lie in different SRAM sets. While one panel is gathered from one half,
the next panel can therefore be written into the other half without a read
and a write meeting on one SRAM.

Units
-----

The module and file of each unit are listed in ``units.rst``. The first
four units are inside the partition and the rest are in the spine.

Request queue
  The partition takes one read and one write in each cycle. A read goes
  straight to its SRAM set. A write that meets a read on the same set
  waits in one of two write entries. Each write pulses ``rsp_wr_done``
  when it reaches its SRAM, whether it waited or not, and the spine counts
  these pulses as write credits. A write that has waited too long raises
  ``rsp_wr_wait``, and the gather then leaves one cycle without a read.

ECC encoder
  Eight (72,64) encoders form the check bits of the write data. Error
  injection flips data bits after the check bits are formed.

SRAM array
  The ten SRAMs sit behind one wrapper module for each macro type. In
  simulation the project has a model for each macro name, in which a write
  replaces the row and the output holds its last read while the macro is
  idle. The kit's models OR a write into the old row and drive X on idle
  cycles, which would report false double errors and unknown first reads.

ECC decoder
  A syndrome stage is followed by correction and the corrected and
  uncorrectable flags of each read. Its registers load only on a read.

Dispatch ingress
  The ``dsp_`` input register feeds a 4-entry FIFO. The ingress assigns
  each beat to its panel, holds beats that would overwrite a panel still
  being read, and distributes the writes by bank, with two write credits
  for each bank. The write bus is registered at write stations on its way
  to the partitions.

Metadata loader
  The loader parses a header, 32 count words (two experts each) and up to
  256 index words (two slots each) into the idle one of the two index
  buffers. The header gives the panel's slot half (or both), its dispatch
  beat count and its pass count.

Tile mapper
  While the counts load, the mapper forms for each buffer the row prefix
  sums and the prefix sums of 32-row tiles over the 64 experts. A search
  in two stages (a parallel compare, then a priority encoder over the tile
  prefix sums) gives each tile its expert, its list base and its row count.

Gather scheduler
  The scheduler starts a panel once it has committed and its writes have
  reached the SRAMs, counted from the returned write credits. It walks the
  passes, tiles, chunks and rows, fetches a tile's 32 slots into a
  double-buffered tile buffer, and forms the pair and row of each beat.
  Padded rows are masked. Each beat waits for a credit, and the first beat
  of an expert also waits for its descriptor. The scheduler frees the index
  buffer when the panel's last beat, padded or not, has passed the SRAM.

8-to-2 crossbar
  The crossbar has two lanes. The east lane carries half 0 from the four
  east banks and the west lane half 1 from the four west banks. Each lane
  is one 512-bit bus that passes all four partition rows and takes that row's
  data through an AND-OR select, driven by the pair number in the
  sideband. Idle registers may hold stale data and can be clock-gated
  freely.

Array egress
  The egress contains the ``arr_`` output registers, the sideband delay
  line that matches the read pipeline, the credit input register and the
  ``arr_link_up`` output, which is high while the egress is out of reset.

Weight-switch sequencer
  The sequencer sends one 64-bit descriptor for each expert with rows in
  each pass, in gather order, and keeps one expert ahead of the gather
  across passes and panels.

Register block
  A four-phase request/acknowledge front end in ``reg_clk`` passes each
  access through synchronisers to the register file in ``clk``. The file
  holds control, status, the ECC counters and last error row, ECC error
  injection and the performance counters.

Reset and clock
  This unit contains the reset synchronisers, the pipelined synchronous
  reset to each partition and the wrappers of the clock gates and
  synchronisers.

Read pipeline
-------------

A gather read reaches the array port nine cycles after issue for every
bank, so the beats leave in issue order and no reorder buffer is needed.
The 9-cycle bound leaves room for one station in each direction between
the north cluster and the farthest partition row.

=========== =============================== ===========================================
Clock edge  Register                        Place
=========== =============================== ===========================================
0           Issue register                  Spine, north cluster
1           Request station                 Spine, halfway to the pair's row
2           Partition input register        Partition, spine edge
3           SRAM access                     SRAM
4           Raw data register (576 bits)    Partition, beside the SRAM columns
5           Syndrome register               Partition
6           Corrected data register         Partition, spine edge
7           Response station                Spine, beside rows 0 and 1, and at mid height
                                            for rows 2 and 3
8           Lane merge register             Spine, north third
9           Array output register           Spine, north edge
=========== =============================== ===========================================

The sideband (valid, read, mask, first, pair and row) runs in the egress
delay line, selects each row's data onto the lanes and meets the data at
edge 9. No hop is longer than about 400 um (an estimate before
placement), which a buffered wire covers in one cycle at SS with OCV. The
SRAMs have only a typical timing view, so the margin of the SRAM stage is
an estimate, and the SRAMs are timed with a 10% derate instead of 5%.
Writes have no fixed latency.

Two registers ahead of issue hold the incoming credit and the credit
count, so a credit that reaches an empty counter produces a beat after the
delay given under Latency in ``interface.rst``.

Gather order and throughput
---------------------------

For each pass, the gather visits the experts in ascending order, skipping
the empty ones, and for each tile of an expert it sends chunks 0 to 3,
each as rows 0 to 31. A pass is one 128-column block of the experts'
outputs, so a panel is gathered once for each pass that its header gives.
A beat carries one row slice, or zeros with ``arr_mask`` set when the row
is padding, and a padded row reads no bank. Each beat spends one credit.
The exact order, the flags and the credit rules are given under Gather
order and the array port in ``interface.rst``.

Throughput figure
~~~~~~~~~~~~~~~~~

The throughput figure is the number of data beats (``arr_valid`` high and
``arr_mask`` low) divided by the number of ``clk`` cycles from the first
beat of the run on the array port to its last, both included. Padded beats
are left out of the count, and the gaps between panels stay in the cycles. The workload run of the
testbench prints the figure as ``FIGURE slices_per_cycle`` and prints the
padded beats and the rate of all beats beside it. No other run prints that
line. The target is 0.9.

The sustained workload is a run of 256-token panels in alternating slot
halves, at least three into each half. In each panel the tokens arrive in
random order and each is routed to two of 16 experts, which gives each
expert 32 rows and one full tile. Each panel has two passes. The next
panel is dispatched and its metadata loaded while the current one is
gathered. Stalls caused by the testbench's array and weight loader models
stay in the figure.

A 256-token panel takes 2,048 dispatch beats and 4,096 gather beats (two
passes of 16 tiles of 128 beats), so the dispatch port does not limit the
run. A single 512-token panel cannot overlap its refill and is not a
sustained case. Throughput is lost only to credit and descriptor stalls,
to the cycles without a read given to waiting writes, and to the start of
each panel, so the design aims at about 0.97 (an estimate).

Only data beats are counted because padding would hide a slow gather.
With 256 tokens routed to two of 64 experts, each expert has about 8 rows,
so about 24 of every 32 beats are padded. Counting all beats, a fault
that limits data reads to 0.75 per cycle would still read about 0.92. The
random64 run keeps this 64-expert mix and prints both rates.

Dispatch, metadata and hazards
------------------------------

The dispatcher sends a panel's metadata on the ``meta_`` port and its rows
on the ``dsp_`` port, one half of one row slice for each beat. The two
ports may run in any order relative to each other, and the following rules
keep the reads and writes of different panels apart.

- Dispatch beats are assigned to panels in metadata order. The first
  beats accepted after a panel's header has loaded, up to the header's beat
  count, belong to that panel, and the next ones to the next panel.
- The port accepts no beat before the header of its panel has loaded.
- A beat whose slot half an earlier panel still reads is held until that
  panel's last beat, padded or not, has passed the SRAM. If panel A fills
  slots 0 to 255 and panel B slots 256 to 511, a beat of panel C to slot 0
  therefore waits until A has been gathered, even when it arrives before
  A's metadata.
- A panel starts only when it has committed, all the writes that its
  header counts have reached the SRAMs, and the previous panel has issued
  its last beat.
- An index buffer is in use from its header until its panel's last beat,
  padded or not, has passed the SRAM, and ``meta_ready`` is low while both
  are in use.
- Writes to one bank row stay in port order. A read and a write of one row
  in the same cycle return the old data to the read, and a read does not
  see a write that is still waiting.

The sequencer sends each descriptor one expert ahead, and the first beat of
an expert waits until its descriptor has been accepted. Because the
loader may hold a descriptor that the feeder has not used, a reset of the
feeder alone could leave the loader one expert out of step, and each later
expert would be loaded with the weights of the one before it. The weight
loader must therefore discard every accepted descriptor whose expert has
not yet had its first beat when ``arr_link_up`` falls. This is an
integration rule at the loader, stated under Weight-switch descriptor port
in ``interface.rst``, and the testbench's loader model follows it through
the reset.

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge and ``reg_clk`` on the south
edge. The register port crosses into ``clk`` with a four-phase handshake.
Its request and acknowledge pass through two-flop synchronisers while the
address, data and direction are held. These hold registers have no reset,
so a reset of one domain does not change what the other domain is
sampling.

``rst_n`` is asserted asynchronously and released through a synchroniser,
and is then pipelined to the partitions as a synchronous reset that is
released on the same edge as the spine's. ``reg_rst_n`` is synchronised in
the same way in the ``reg_clk`` domain. A reset of either domain alone
behaves as follows.

- A reset of the ``clk`` domain abandons the panels in the buffers, the
  credits and the beats in flight and clears the counters and registers.
  The SRAM contents are kept. ``arr_link_up`` falls, so the array sends its
  buffer depth again after it rises and the weight loader discards its
  unused descriptors. A register access that is in progress waits and
  completes after the reset with its original address and data.
- A reset of the ``reg_clk`` domain clears only the front end, and the
  gather runs on. An access whose request has already reached the ``clk``
  domain completes there with its original content or is not made.

No port accepts a transfer while the logic behind it is in reset, and each
ready or acknowledge output stays low for at least one cycle after its
reset ends. ``meta_ready`` and ``wsd_valid`` are gated with ``rst``. The
registers behind ``dsp_ready``, ``arr_valid`` and ``arr_link_up`` are
cleared one edge ahead of the rest by ``rst_next``, the value that ``rst``
takes on the next edge, so all five fall on the edge at which ``rst``
rises. Gating these three with ``rst`` would put the reset's tree into the
array port's output budget. The minimum length of each reset is given under Resets in
``interface.rst``. It covers the synchroniser, the reset pipeline to the
partitions and the handshake of the crossing. The reset_clk and reset_reg
runs of the testbench apply each reset at that length, alone and together,
in mid-traffic, from a random start state and in each cycle of a register
transfer, and make an access in the first cycle after each reset.

Test
----

The design uses full scan with SDFH flops. These flops have no reset,
which is why the datapath resets synchronously. Each partition has four
chains, and the top has eight chains in ``clk`` and one in ``reg_clk`` and
brings the partitions' chains out to ``scan_in`` and ``scan_out`` on the
south edge. The chain numbering is given under Top-level ports in
``interface.rst``. A chain stays in one clock domain and never ends on the
first stage of a synchroniser.

Clock gates sit behind the ICG wrapper on the partition's write entries
and read pipeline and on the spine's stations and FIFOs, with ``scan_en``
as their test enable. ``test_mode`` passes the asynchronous resets
straight through the reset synchronisers and holds the clock gates
controllable. A scan shift simulation checks each chain in the ``shift``
mode.

Verification
------------

The partition is verified at its ports by its own testbench,
``gmf_bank_tb``, which is also its design testbench at sign-off. At these
ports you can drive set conflicts directly, such as a write that waits at
the head of the queue while reads hold its set. You can also place memory
upsets: the testbench arms an upset in ``sim/models/gmf_sram_upset.sv``,
and the SRAM models then flip those bits of a stored row until the row is
written again. Upsets reach every data and check bit, where ``ECC_INJECT``
reaches only data bits 0 and 1. The workload run reads one SRAM set and
writes the other in every cycle and swaps the sets every 512 cycles, so
every SRAM of the partition is busy, and the partition's power is taken
from that run.

Floorplan
---------

The spine runs north to south through the centre of the block, with four
partition rows on each side. The east partitions are placed R0 and the
west partitions MY, so the pins of each partition face the spine. Pair
``p`` occupies row ``p``, counted from the north edge, with bank ``p`` in
the east and bank ``4 + p`` in the west.

Partition
~~~~~~~~~

You size the partition at 62% utilisation, counted as cells and macros
over the core area, from the scan netlist plus the SRAM hold buffers plus
15% for the clock tree and repair. Each SRAM input needs about five
buffers for its 50 ps hold, and a partition has 1,252 SRAM inputs (138 on
each ``fakeram_256x128`` and 74 on each ``fakeram_256x64``). The figures
below come from the first synthesis (8,890 cells, 2,797 flops).

=============================================================== ===========
Item                                                            Area (um2)
=============================================================== ===========
Synthesized cells                                               1,440
Scan flops in place of plain flops, 2,797 at 0.073 um2          204
SRAM hold buffers, 1,252 x 5 at 0.073 um2                       456
Clock tree and repair, 15% of the above                         315
Taps                                                            120
Ten SRAMs (8 of 16.72 by 84 um, 2 of 16.72 by 42 um)            12,641
Total                                                           15,176
Core at 62%                                                     24,477
=============================================================== ===========

With the height set by two 84 um SRAMs and about 2 um at each end
(172.8 um), the width was 142.128 um on the 0.432 um macro grid. The
derived port budgets (see ``doc/integration.rst``) took 1,700 cells out,
so the width became 139.536 um, six steps of that grid narrower. With
the hold buffers that the routed layout does not need taken out and the
supply straps set out from the SRAM columns (see Clock arrivals and hold,
and Power), four more steps give 137.808 um at 61.8%. The ten
SRAMs stand in five columns two high, four columns of two
``fakeram_256x128`` and one of the two ``fakeram_256x64``. From the spine
edge, a logic strip of about 26.8 um comes first, then the check column,
the first data column, a 12.96 um channel, two data columns, a second
channel and the last data column. Each channel is faced by the pin edges
of the columns on both sides, and the raw data registers sit in it. The
set-0 SRAMs are turned upside down, so that both sets' read data meet at
mid-column. Because the logic is far smaller than the plan estimated,
the strip is narrower than the 45 um first planned. The block is then
442.8 by 708.48 um (1.60:1) with a 146 um spine and 4.99 um channels.

The pins lie only on the spine edge (the west edge of the master), on M4
and M6, in the same order for all eight placements, with the clock pin at the
middle of the edge. The partition has about 1,060 signal pins against
about 6,300 tracks of M4 and M6 along its 172 um edge. Partition signals
use M1 to M6, and its supply straps run on M5 and M6 with the supply pins
on M6. The M5 pairs are set out from the east data column, whose place the
grid script finds by query, so that each SRAM channel's rows meet four
ground and four supply straps at any width: counted from the die's west
edge, a narrower outline once left the second channel's rows one ground
strap short.

Block
~~~~~

Four rows of 172 um with three 5 um channels between them come to 703 um,
and with a small margin at the north and south edges the block is about
705 um tall. For 1.6:1 it is then about 440 um wide, which leaves 110 um
for the spine after two partitions of 160 um and a 5 um channel on each
side of the spine. The channels are plain, with no
cells in them.

The spine's cells take well under a tenth of its area, so its width is
set by the wiring. The two 512-bit lanes, the write bus and the request
lines need about 1,600 north-south wires, against about 4,000 tracks of M5
and M7 across 110 um. The spine has three parts:

- a north cluster with the array egress, the lane merge, the issue
  register, the gather scheduler, the tile mapper, the index SRAMs and the
  sequencer
- a middle section with the request and response stations
- a south cluster with the dispatch ingress, the metadata loader, the
  register front end and the reset synchronisers

The east lane runs along the east side of the spine and the west lane
along its west side, and the write bus runs up the centre.

The ``arr_`` and ``wsd_`` ports (about 1,100 pins) sit on the north edge
over the spine, on M5 and M7, with the east lane's bits on the east half.
The ``dsp_``, ``meta_``, ``reg_``, ``scan_``, ``rst_n``, ``reg_rst_n`` and
``test_mode`` ports (about 730 pins) sit on the south edge. The top routes
signals up to M7 and its supplies on M7 to M9.

Clock tree
----------

The top tree runs from the ``clk`` pin to the centre of the block and then
in balanced branches to each partition's clock pin and to the spine.
Spine registers are balanced to the partitions' mean arrival. The
insertion delay to the flops and SRAM clock pins across both levels is
read at SS with the 5% late derate, and its target is split as follows.

=================================================== =========
Part                                                Budget
=================================================== =========
Top, ``clk`` pin to partition clock pins            360 ps
Partition, clock pin to flops and SRAM clock pins   250 ps
Clock-port offset of the partition's timing view    40 ps
Total                                               650 ps
=================================================== =========

The longest branch, from the north edge through the centre to the middle
of the spine edge of a corner partition, is about 680 um. An RVT trunk on
M5 would take about 490 ps over that length (an estimate), so the trunk
runs on M7 with LVT clock buffers. Inside the partition the longest
branches go to the SRAM clock pins of the column farthest from the spine
edge, and they must also arrive within the 250 ps. Write the partition's timing views from an SDC
without ``set_driving_cell`` on ``clk``, because the view would otherwise
count that driving cell into each arc and show the top a boundary hold
that flat timing does not.

Clock arrivals and hold
~~~~~~~~~~~~~~~~~~~~~~~

Hold is met by clock arrivals first and by delay cells only where the
arrivals cannot give it. ``make census-LEVEL`` counts a layout's hold
buffers by the class of endpoint that they hold and gives, for each class,
the capture clock's arrival less the launch at FF, with the derate and the
common-path credit. The plan for each class, with the figures of release
1.0.1 (run rel9) that it answers:

=============================== ========================================= =============================================
Class                           Cause (run rel9)                          Plan
=============================== ========================================= =============================================
Scan shift, both levels         Chains stitched by place crossed clock    Each chain band is walked one gating domain
                                gating domains: 254 of 311 such hops      at a time (``flow/common/scan_stitch.tcl``,
                                held in the partition, 3,615 of 3,672 at  ``flow/foremast_gmf/scan_chains.tcl``), the
                                the top, capture 26 ps (median, FF) after domains found by query from each flop's clock
                                launch; hops on one leaf needed none      net
Over-repair, both levels        The tree and global-route stages repair   The ECO trims every hold buffer whose path
                                on estimates with margins, and the        keeps the ECO's margin and 2 ps for the joined
                                router also pads every endpoint that      wire on the extracted layout
                                meets hold narrowly: 615 of the           (``flow_trim_hold_buffers``), and every stage
                                partition's 805 buffers stood on paths    repairs to its margin alone
                                that kept their own delay and 9 ps more   (``flow_hook_repair_hold``)
SRAM inputs, partition          The SRAMs ask 50 ps of hold. Their        The SRAM clock pins hang on a branch from the
                                branch leads the registers that drive     earliest free net of the tree
                                them by 17 ps at FF (49 ps at SS), so     (``flow_attach_macro_clocks``), and the tree
                                the capture clock comes 7 ps after the    stage prints the lead (``flow_report_macro_lead``).
                                launch with the derate                    The tree builder balances any branch against
                                                                          the registers, so the SRAMs' need is met by
                                                                          buffers at their inputs
Input ports, top                The budgets count from the mean register; Kept: the window is the budget's, less the
                                the capture registers' clock path shares  derate on the whole uncommon clock path (about
                                only the root with it, so the 5% derate   55 ps at SS and 35 ps at FF), and the flat
                                falls on the whole of both paths          reference asks 16 ps more hold
Partition responses, top        Response stations are balanced to the     Kept: the buffers hold paths with over 400 ps
                                partitions' mean arrival and capture      of setup; the trim takes those that the
                                18 ps after a partition's output at FF    extracted layout does not need
=============================== ========================================= =============================================

Spare cells
-----------

Both levels carry spare cells, so that a late functional fix can be made
in the metal layers alone. The cells come in groups, and a group holds
these, all LVT like the registers:

=========================== ============================== =====
Kind                        Cells                          Count
=========================== ============================== =====
Inverters                   INVx1, INVx2                   2, 1
Buffers                     BUFx2, BUFx4                   1, 1
NAND and NOR                NAND2x1, NOR2x1                2, 2
Three-input NAND and NOR    NAND3x1, NOR3x1                1, 1
AOI and OAI                 AOI21x1, OAI21x1, AOI22x1,     1 each
                            OAI22x1
Multiplexer                 AO22x1                         1
Exclusive OR                XOR2x1                         1
Tie cells                   TIEHIx1 (spare), TIELOx1       1, 2
Scan flops                  SDFHx1                         2
=========================== ============================== =====

The kit has no two-input multiplexer, so an AO22x1 with a spare inverter on
the select stands in for one. Every gate input and each flop's D is tied
low through the group's two TIELOx1 cells, so that a reused cell needs new
wires only, and the outputs are left open. Gates and tie cells are
dont_touch, so no repair sizes or removes them. The flops stay free for
the tools, stand beside the nearest ungated register of ``clk``, share its
clock leaf and scan enable net, and follow it in its scan chain. A flop
taken by a fix is then already clocked through the tree and scanned.

The reach of a group follows from the wire that a fix can afford. At SS a
x1 gate drives 5.1 ps/fF (NAND2x1, LVT) and a signal wire has 0.173 fF and
32 ohm per um, so a wire of length L costs about 0.88 L + 0.0021 L\ :sup:`2`
ps. A fix goes from a register to the group and back, which at 100 um
costs about 220 ps. That leaves about 380 ps of the 714 ps, after 20 ps of
uncertainty, 60 ps from clock to output and 30 ps of setup, for the logic
already on the path and up to three spare gates. Every register that a
group serves therefore lies within 100 um of it (Manhattan), and its
buffers carry a fix further.

Groups are placed by query. Each region gets one group for every 350 of
its registers, at the median place of bands of equal count cut by height,
and one more beside any register still out of reach:

- In the partition, the regions are the logic strip between the spine
  edge and the first SRAM column, and the two channels between SRAM
  columns whose pins face them. Every register in the channels is behind
  a clock gate, so the channels' groups carry no flops.
- At the top, the regions are the registers of the spine's control units:
  the register front end and file, the ingress, the tile mapper, the
  gather, the metadata loader, the descriptor sequencer and the egress.
  The data stations and response lanes are left out. Each group moves to
  the freest 10 um bin within 20 um of its place, since the ingress's rows
  are full at its registers' medians.

The groups go in at a stage of their own (``5_5_spares``), on the layout
that the repair on the extracted routes left, so that the placement and
the clock tree stand as they were built. The top is built up to that
stage against the partition's base views, which are written from the
partition's layout before its spare cells (``6_base``), and it is repaired
from that stage on, and signed off, against the partition's final views.
The spare flops moved the partition's latest clock arrival by 1.4 ps at
SS, but any change of the views changes the top's synthesis and every
stage after it.

The figures of release 1.2's layouts, by the final stage's report
(``reports/spares.rpt``, run spares-4; leakage and clock power at SS with
the timer's default activity):

================ ================================ ============ ======== ===== ======= ==========
Level            Groups                           Cells        Farthest Area  Leakage Flops'
                                                               register (um2) (uW)    clock (uW)
================ ================================ ============ ======== ===== ======= ==========
``gmf_bank``     8: 5 in the strip, 3 in channels 170, 1.4% of 92.9 um  19.3  1.34    16.2
                 (10 flops)                       11,991
``foremast_gmf`` 26, one for reach alone          572, 1.0% of 80.4 um  69.8  4.82    105.8
                 (52 flops)                       59,870
================ ================================ ============ ======== ===== ======= ==========

The partition's share is higher because its strip holds most of its
registers in a small area, and its groups follow the register count
there.

Metal-only changes
------------------

A change after release is made in the metal layers of the top alone.
Release 1.3 makes one such change on release 1.2's top, and release 1.4
makes that change and a second one together on the same top. The RTL and
bench changes are patches in ``eco/`` that make applies, in order, to a
copy of the tree, so that the tree itself still builds and signs off
release 1.2. The copy's synthesis is the reference for equivalence, and
the four-bank derivative is built from the same copy. The ECO stage
(``flow/foremast_gmf_eco/``) works on release 1.2's top database:

#. It compares the rebuilt base with the release's digests and stops if
   any differs.
#. It finds the nets of the change and the nearest unused spare cells by
   query, and connects them. No cell is added, moved or removed.
#. In a scratch session it makes the wiring of every other net special
   wiring, which the router never moves, and routes the changed nets
   alone, since the router otherwise moves neighbours and clock trunks.
#. It splices the new wiring into the edited layout, checks it for rule,
   wiring and antenna faults, and writes the netlist and parasitics.

Its own sign-off configuration (``signoff/foremast_gmf_eco.toml``) holds
the released top as its frozen start, with a goal on the count of
rerouted nets.

Power
-----

The IR-drop targets assume all banks busy, with these SRAM powers.

=================== ============= ======== ===========
SRAM                Power each    Count    Power
=================== ============= ======== ===========
fakeram_256x128     6 mW          64       384 mW
fakeram_256x64      3 mW          16       48 mW
fakeram7_256x32     1.5 mW        2        3 mW
Total                                      435 mW
=================== ============= ======== ===========

A partition draws 54 mW in its SRAMs. The power of the logic comes from
the activity of the sustained workload.

The static drop must stay within 3% of the supply on each rail. Because
the drops of the two levels add, 0.5% is given to the partition, from its
M6 pins to its cells, and 2.5% to the top, from the bumps to the partition
pins. The top's grid is fed from a bump array on M9 with a 30 um pitch,
VDD and VSS alternating, which sign-off takes as pad areas on the M9
straps. One VDD bump then serves 1,800 um2, so a partition lies under
about 15 of them. At about 70 mW for each partition (54 mW of SRAM and an
estimate for the logic), each VDD bump carries about 5 mW. At a 40 um
pitch it would carry 8 to 9 mW, and the drop from bump to partition pin
would be about 2.6 to 3.0%, which leaves too little of the 3% for the
partition. These drop figures are estimates until sign-off reads them.

Budgets
-------

======================== ===============================================================
Budget                   Value
======================== ===============================================================
Cells                    8,890 per partition and 35,681 in the spine at the first
                         synthesis (estimates were 30,000 and 38,000)
SLVT share               At most 32% of the cells at each level
IR drop                  0.5% in the partition, 2.5% from bump to partition pin
Clock insertion          360 ps top, 250 ps partition, 40 ps view offset (four banks: 340,
                         270 and 40 ps)
Array port               250 ps outside, 444 ps left inside
Descriptor port          320 ps outside, 374 ps left inside
Dispatch, metadata       360 ps outside, 334 ps left inside
Register port            1.4 ns outside, 1.437 ns left inside (``reg_clk``)
Partition ports          Derived from the station placement, in the partition's SDC and
                         ``integration.rst``
======================== ===============================================================

The time left inside is the period less the outside delay and the 20 ps
setup uncertainty, with the port delays taken against the mean clock
arrival. Each partition input is sampled by its input register and each
output comes from a register, so each boundary path is one register stage
split between a spine station and the partition.

Four-bank derivative
--------------------

``foremast_gmf_n4`` is a product of its own beside the eight-bank block:
four copies of the partition ``gmf_bank_n4``, built from the same RTL,
bench and scripts with ``NUM_BANKS`` = 4, and carrying revision 2 of the
register file from ``eco/rtl.patch``. Build it with ``make
PRODUCT=foremast_gmf_n4``. Every target of the statement of work holds for
it, with the sustained throughput goal at the 0.75 slices a cycle that the
statement of work accepts at four banks. The interface differences are in
``interface.rst`` under Four-bank derivative. Six banks are not built,
because they would need 768-row banks and a pair map modulo 3, and
elaboration stops at any bank count but 4 and 8.

Bank map and sets
~~~~~~~~~~~~~~~~~

With ``NP`` = 2, half ``h`` of slice ``(s, j)`` lies in bank ``2h + p`` with
``p = (s + j) mod 2``, at bank row ``(j div 2) * 512 + s``, which needs ten
row bits. A bank has four sets of 256 rows (set = bank row div 256). Sets
0 and 2 hold slots 0 to 255 and sets 1 and 3 slots 256 to 511, so a gather
of one slot half and a dispatch into the other still never meet on one
SRAM, and a slice is still one read in each bank of one pair. A partition
holds sixteen ``fakeram_256x128`` and four ``fakeram_256x64``, and the
block keeps 4 x 20 + 2 = 82 macros. Each lane passes two partition rows,
each with a response station of its own, so the far station of the
eight-bank lane is not built.

Cells
~~~~~

The statement of work expects about 40% fewer cells than at eight banks.
The first synthesis of both products from the same RTL gives 34% fewer.

=================== ============================= =============================
Level               Eight banks                   Four banks
=================== ============================= =============================
Partition           8,891 cells, 2,797 flops      9,541 cells, 2,801 flops
Spine               35,971 cells                  32,245 cells, 11,869 flops
Block               107,099 cells                 70,409 cells
=================== ============================= =============================

The partition grows by the two added sets' enables, address and write
data fan-out and the four-way set select, and the spine loses half of its
request and response stations, the far stations of the lanes and the
write credits of four banks.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition keeps the eight-bank arrangement, stretched to four sets:
five SRAM columns four high (the check column of four ``fakeram_256x64``
included), the logic strip along the spine edge, pins only on that edge
and the clock pin at its middle. Each pair of sets takes one 172.8 um
step, with the even set turned upside down so that the read data of both
sets of the pair meet between them, so the height is 345.6 um. The SRAMs
take 25,282 um2 (twice the eight-bank partition's 12,641). The eight-bank
partition's routed layout needed 2,030 um2 of cells and taps at 61.8%,
and the derivative's first synthesis is 204 um2 larger after the scan
swap with twice the SRAM inputs (2,504) to hold-buffer, which gives about
2,700 um2 and a core of about 45,100 um2 at 62%. Over the 345.06 um core
height that is about 130.7 um, and the width is 130.896 um, 303 steps of
the 0.432 um macro grid. The logic strip is then 17.3 um wide.

The long hops of the partition are from the input register at edge 2 to
the farthest set and from a set's outputs to the raw data register at
edge 4, each up to about 170 um along the column and 115 um across it. At
placement (run n4-bank-1) they met with 118 to 195 ps to spare into the
SRAMs and 86 to 271 ps out of them, so no register had to move. The worst
paths at placement were the decoder's flags and ``rsp_data`` (-29.5 ps),
which the tree and route stages closed (+1.0 ps at the final layout).

Block floorplan
~~~~~~~~~~~~~~~

Two partition rows of 345.6 um with one 5 um channel and the 1.08 um
margins make the block 698.49 um tall. At 1.6:1 it is 436.75 um wide,
which leaves a spine of 162.8 um between the two partition columns and
their channels. The ports stay on the north and south edges as at eight
banks, and the scripts count the partition copies and scan ports, so the
scan chain order follows: chains 0 to 15 come from the partitions, 16 to
23 are the spine's ``clk`` chains and 24 its ``reg_clk`` chain.

Read pipeline
~~~~~~~~~~~~~

The nine edges stay for every bank. The spine's hops are shorter than at
eight banks (the south row's pins are about 525 um from the north edge,
against about 620 um), while the partition's are longer, as above. The
response station of each row sits beside its own edge (edge 7), and the
lane merge (edge 8) takes two rows.

Clock tree
~~~~~~~~~~

The partition's tree spans twice the height. Its first tree reached
254.5 ps at SS, over the 250 ps of the eight-bank split, so the split of
the 650 ps cap is set again from the first trees and kept in the
partition's constraints (``constraints/gmf_bank_budgets.tcl``).

=================================================== =========== =========
Part                                                Eight banks Four banks
=================================================== =========== =========
Top, ``clk`` pin to partition clock pins            360 ps      365 ps
Partition, clock pin to flops and SRAM clock pins   250 ps      260 ps
Clock-port offset of the partition's timing view    40 ps       25 ps
=================================================== =========== =========

The tree builder balances the spine's registers against the partitions'
mean arrival inside, and its depth changed from build to build, so the
derivative's early tops reached the partition clock pins anywhere between
256 and 358 ps at SS, and the partitions' registers up to 27 ps apart.
Budgets that count from a partition's mean register arrival then moved
with every build. The top therefore holds each partition clock pin at a
target once its tree is built: the spine registers' mean late arrival at
SS less a lead of 215 ps (``constraints/gmf_bank_clock.tcl``). Buffers
ahead of a pin delay it to within 6 ps of the target, and a pin that the
tree reaches after its target stops the flow. With its registers about
210 ps inside its pin, each partition then runs about 5 ps ahead of the
spine's mean in every build.

The lead is a balance of two limits. The block's port reference is the
register nearest the mean arrival of every register, the partitions'
included, so partitions that run after the spine move it later, and the
dispatch inputs, whose window is held on both sides, lose setup. The
response lanes beside the north copies take the copies' data with almost
no wire, so partitions that run early cost them hold. At leads of 175 to
195 ps flat timing missed the dispatch inputs' setup by 7 to 8 ps, so the
lead keeps the partitions ahead of the spine, and the top's last hold
repair takes the partitions' own early delays 10% short, in place of the
SDC's 5%, to keep the lanes' hold (``runs/release_2.2.rst``).

Budgets
~~~~~~~

SRAM power, IR drop shares, utilisation, channels, aspect, layers, SLVT
share and spare cells are as at eight banks. The block holds 64
``fakeram_256x128``, 16 ``fakeram_256x64`` and 2 ``fakeram7_256x32``
at eight banks and half the partition SRAMs at four: 192 + 24 + 3 =
219 mW. The partition's port budgets count from its mean register
arrival, which the clock target holds at a fixed offset from the spine's
registers, so what the top delivers depends on the spine's own paths
alone. They are the eight-bank figures but for the request and the write
bus of the far copies (``doc/integration.rst``), and they are kept in the
partition's constraints.

RTL freeze
----------

The RTL is frozen at commit 37f75a3, the last change to ``rtl/``. A later
change to the RTL must give its reason from a sign-off or check report, a
review item or a failing test, and its commit message names that reason.
The testbench, constraints and layout scripts are not frozen.

The outlines below are set by 62% partition utilisation, as derived under
Floorplan, and are the ones that the routed layouts use.

================== =================== ================ ====================================
Level              Outline (um)        Die area (um2)   Figures at the routed layout
================== =================== ================ ====================================
``gmf_bank``       137.808 x 172.8     23,813           Utilisation 61.8% (cells, taps and
                                                        SRAMs over the core)
``foremast_gmf``   442.8 x 708.48      313,715          Aspect 1.60:1, channels 4.99 um
================== =================== ================ ====================================

The partition was frozen at 142.128 x 172.8 um (24,560 um2), which is
the die-area goal, and narrowed after its port budgets were derived. Its
figure is from the floorplan check on the routed layout of run
bank-signoff-3, which counts no filler or decap cells.

Targets
-------

These are the targets of the statement of work. None of them is relaxed,
and a target that is not yet met is listed in ``signoff/pending`` with its
figure.

=============================== ====================================================== =============================
Target                          Value                                                  Checked by
=============================== ====================================================== =============================
Main clock                      1.4 GHz (714 ps), a sixth of the 8.4 Gb/s HBM pin rate Sign-off timing
Corners                         SS, 0.63 V, 100 C, 5% OCV, hold also at FF             Sign-off timing
Clock uncertainty               20 ps setup, 8 ps hold                                 Sign-off timing
Register clock                  350 MHz, asynchronous to ``clk``                       Sign-off timing and CDC
Modes                           Functional, and scan shift at 200 MHz                  Sign-off timing
Test                            Full scan and clock gating                             Scan shift simulation
Port delays                     Array 250 ps, descriptors 320 ps, dispatch and         Sign-off port budgets
                                metadata 360 ps, register port 1.4 ns
Insertion delay                 At most 650 ps to every flop and SRAM clock pin        Insertion-delay script
                                across both levels
Partition utilisation           62%                                                    Floorplan check script
Channels between partitions     Plain, at most 10 um                                   Floorplan check script
Block shape                     About 1.6:1, taller than wide                          Floorplan check script
Layers                          Partitions M1 to M6, spine to M7, M8 and M9 for power  Floorplan check script
SLVT share                      At most 32% of the cells at each level                 Project script
Static IR drop                  Within 3% per rail, SRAM powers as above, all banks    Sign-off ir
                                busy
Sustained throughput            At least 0.9 data row slices per cycle                 Workload run
Read latency                    Every bank's uncontended read at the array port at     Latency run and netlist
                                most 9 cycles after issue                              latency simulation
=============================== ====================================================== =============================
