Interface
=========

foremast-gmf has five functional ports, a scan port, two clocks and two
resets. Every functional port except the register port is synchronous to
``clk``. The register port is synchronous to ``reg_clk``, which is
asynchronous to ``clk``. All signals are active high unless the name ends
in ``_n``. A cycle is one period of the named clock, and "cycle n" is the
interval that follows rising edge n.

Top-level ports
---------------

``NUM_BANKS`` is 8 in ``foremast_gmf``, which gives
``NP = NUM_BANKS / 2 = 4`` bank pairs and
``SCAN_CHAINS = 4 * NUM_BANKS + 9 = 41``. The four-bank derivative
``foremast_gmf_n4`` has the same ports with ``NUM_BANKS`` = 4, ``NP`` = 2
and 25 scan chains. What else differs is listed under Four-bank
derivative at the end of this document.

=================== ====== ========== ===================================================
Port                Dir    Width      Description
=================== ====== ========== ===================================================
clk                 in     1          Main clock, 714 ps
rst_n               in     1          Reset of the ``clk`` domain, active low
reg_clk             in     1          Register port clock, 2857 ps
reg_rst_n           in     1          Reset of the ``reg_clk`` domain, active low
dsp_valid           in     1          Dispatch beat valid
dsp_ready           out    1          Dispatch beat accepted when high with ``dsp_valid``
dsp_addr            in     12         ``{slot[8:0], chunk[1:0], half}``
dsp_data            in     512        64 bytes of one row slice half
meta_valid          in     1          Metadata word valid
meta_ready          out    1          Metadata word accepted when high with ``meta_valid``
meta_data           in     32         Metadata word
arr_valid           out    1          Array beat valid, one per cycle at most
arr_data            out    1024       ``{half 1, half 0}`` of one row slice, zero when masked
arr_mask            out    1          The beat is a padded row and carries zeros
arr_first           out    1          First beat of an expert in a pass
arr_error           out    1          An uncorrectable word in either half of the beat
arr_credit          in     1          One buffer slot returned by the array
arr_link_up         out    1          High while the egress is out of reset
wsd_valid           out    1          Weight-switch descriptor valid
wsd_ready           in     1          Descriptor accepted when high with ``wsd_valid``
wsd_data            out    64         Weight-switch descriptor
reg_req             in     1          Register request (four-phase)
reg_ack             out    1          Register acknowledge (four-phase)
reg_write           in     1          1 for a write, 0 for a read
reg_addr            in     12         Byte address, bits [1:0] ignored
reg_wdata           in     32         Write data
reg_rdata           out    32         Read data, valid while ``reg_ack`` is high
scan_en             in     1          Scan shift enable
test_mode           in     1          Holds reset synchronisers and clock gates controllable
scan_in             in     41         Scan chain inputs
scan_out            out    41         Scan chain outputs
=================== ====== ========== ===================================================

``arr_data[511:0]`` carries half 0 (from the east banks) and
``arr_data[1023:512]`` half 1 (from the west banks). Scan chain ``4k + c``
is chain ``c`` of bank ``k`` for ``k`` from 0 to ``NUM_BANKS - 1``. The
next eight chains (32 to 39 at eight banks) are the spine's ``clk`` chains
and the last one (40) is its ``reg_clk`` chain.

Valid/ready transfers
---------------------

The dispatch, metadata and descriptor ports transfer one item in every
cycle in which valid and ready are both high at the rising edge of
``clk``. The sender must hold valid and the item stable until the
transfer. The receiver may raise and lower ready in any cycle. A ready
output is low in every cycle in which the logic behind it is in reset,
and for at least one cycle after the reset ends.

Data organisation
-----------------

A token occupies one slot ``s`` from 0 to 511. Its 512 bytes form four
row slices, one for each K chunk ``j`` from 0 to 3, and each row slice has
two 64-byte halves ``h``. Half ``h`` of slice ``(s, j)`` is stored in bank
``h * NP + p`` at bank row ``(j div NP) * 512 + s``, where
``p = (s + j) mod NP``. Banks 0 to ``NP - 1`` are the east banks (half 0)
and banks ``NP`` to ``NUM_BANKS - 1`` the west banks (half 1). With eight
banks the bank row is ``s``. Slots 0 to 255 are the low slot half and
slots 256 to 511 the high slot half.

Dispatch port
-------------

A dispatch beat writes one half of one row slice:
``dsp_addr = {slot[8:0], chunk[1:0], half}``. Beat data byte ``b`` is
``dsp_data[8b+7:8b]`` and arrives at the array as byte ``b`` of that half.

Dispatch beats belong to panels in metadata order. The first
``beat count`` beats accepted after a panel's header has loaded belong to
that panel, the next ones to the next panel, and so on. The port accepts
no beat until the header of the panel it belongs to has loaded. A beat
whose slot lies in a slot half that an earlier panel still reads is held
in the port's FIFO, and is not written, until that panel's last beat,
padded or not, has passed the SRAM. Beats behind it wait too, and
``dsp_ready`` falls once the input register and the four FIFO entries are
full.

Metadata port
-------------

A panel's metadata is a header word, 32 count words and the index words,
sent in that order with no other word between them.

Header word:

======= ============ ========================================================
Bits    Field        Meaning
======= ============ ========================================================
12:0    beats        Dispatch beats of the panel, 0 to 4096
14:13   half         Slot halves read by the panel: 1 low, 2 high, 3 both
18:15   passes       Pass count minus one (1 to 16 passes)
31:19   reserved     Written as 0
======= ============ ========================================================

A ``half`` of 0 is taken as 3.

Count word ``k`` (k from 0 to 31) carries the row counts of experts
``2k`` (bits 15:0) and ``2k + 1`` (bits 31:16). A count is 0 to 512 and
uses bits [9:0] of its field; bits [15:10] are written as 0. The sum of
the 64 counts, ``N``, must not exceed 512.

Index words follow, ``ceil(N / 2)`` of them. Index word ``i`` carries
list entries ``2i`` (bits 15:0) and ``2i + 1`` (bits 31:16), each a slot
number in bits [8:0] of its field, bits [15:9] written as 0. When ``N`` is
odd, the upper field of the last word is ignored. The list is sorted by
expert: the first ``count[0]`` entries are expert 0's rows, the next
``count[1]`` expert 1's, and so on. A slot may appear more than once.

The metadata is kept in one of two index buffers. The first panel after a
reset uses buffer 0, and every header, ``N = 0`` included, takes the next.
A buffer is in use from its header word until the panel's last beat,
padded or not, has passed the SRAM. ``meta_ready`` is low while both
buffers are in use, so the next header waits. It is also low for the 4
cycles after each panel's last count word is accepted, while the counts
are summed. A panel commits when its last index word (its last count
word when ``N`` is 0) is accepted.

Gather order and the array port
-------------------------------

A panel is gathered once for each of its passes. Its tiles are formed per
expert: expert ``e`` with ``count[e]`` rows has ``ceil(count[e] / 32)``
tiles, and tile ``t`` of expert ``e`` covers list entries
``base(e) + 32t`` onward, where ``base(e)`` is the sum of the counts of
the experts below ``e``. The gather order is::

  for each pass 0 .. passes-1
    for each expert e ascending with count[e] > 0
      for each tile t of e
        for each chunk j 0 .. 3
          for each row r 0 .. 31
            one beat

Row ``r`` of a tile is list entry ``base(e) + 32t + r`` when that entry
belongs to expert ``e``, and a padded row otherwise. A data beat carries
slice ``(s, j)`` of that entry's slot ``s``, with ``arr_mask`` low. A
padded beat carries zeros with ``arr_mask`` high and reads no bank.
``arr_first`` is high on the first beat (tile 0, chunk 0, row 0) of each
expert in each pass. ``arr_error`` is high when either half of a data
beat holds an uncorrectable word.

A panel starts only when it has committed, all its ``beats`` writes have
reached the SRAMs, the previous panel has issued its last beat, and the
``PAUSE`` bit is 0. A panel with ``N = 0`` sends no beat and no
descriptor. Its buffer is freed once its writes have reached the SRAMs
and the panel before it has issued its last beat.

Credits
~~~~~~~

Every beat, padded or not, spends one credit. The feeder's credit counter
is 0 after reset and counts up to 255. The array returns one credit for
each ``arr_credit`` cycle in which ``arr_link_up`` is high, and must
never hold more than 255 credits unspent at the feeder. After each rise
of ``arr_link_up`` the array sends its buffer depth as ``arr_credit``
cycles. Credits sent while ``arr_link_up`` is low are dropped. A reset of
the ``clk`` domain drops the beats in flight, lowers ``arr_link_up`` for
the whole reset and raises it in the cycle after the reset ends.

Latency
~~~~~~~

A beat that issues in cycle ``n`` is on the array port in cycle
``n + 9``, for every bank. Issue is not visible at the ports. When the
gather is held only by a credit count of zero, an ``arr_credit`` cycle
``t`` gives a beat in cycle ``t + 12``.

Weight-switch descriptor port
-----------------------------

The feeder sends one descriptor for each expert with rows in each pass,
in gather order. The descriptor of the first expert of the first panel
after reset leaves when that panel commits. Each later descriptor leaves
when the previous expert's first beat issues, or when its own panel
commits if that is later. In cycles, ``wsd_valid`` rises in the cycle in
which the previous expert's first beat issues, nine cycles before that
beat is on the array port, or 3 to 7 cycles after the edge that accepts
the panel's last index word, whichever is later. So the loader holds
exactly one descriptor ahead of the array. An expert's first beat waits
until its descriptor has been accepted.

======= ============ ========================================================
Bits    Field        Meaning
======= ============ ========================================================
5:0     expert       Expert number
9:6     pass         Pass index, 0 to 15
19:10   rows         ``count[expert]``, 1 to 512
24:20   tiles        Tiles of the expert, 1 to 16
25      first        First expert of the pass
26      last         Last expert of the pass
27      final        Last pass of the panel
28      buffer       Index buffer of the panel (0 or 1)
63:29   reserved     0
======= ============ ========================================================

The weight loader must discard every accepted descriptor whose expert
has not yet seen ``arr_first`` when ``arr_link_up`` falls, because a
reset of the ``clk`` domain abandons the panels that it held.

Register port
-------------

The register port is a four-phase handshake in ``reg_clk``. The requester
sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``,
and holds them until ``reg_ack`` rises. The feeder raises ``reg_ack``
once the access is done, with ``reg_rdata`` valid for a read. The
requester then lowers ``reg_req``, and the feeder lowers ``reg_ack``. A
new request may start once ``reg_ack`` is low. ``reg_ack`` is low while
``reg_rst_n`` is low.

An access completes only while the ``clk`` domain is out of reset.

When ``reg_req`` rises at least four ``reg_clk`` cycles after ``reg_ack``
fell, the request is taken on the first rising edge of ``reg_clk`` at
which ``reg_req`` is high. A write is then made on the fourth rising edge
of ``clk`` strictly after that edge, and a read samples the registers on
the same edge. With both domains out of reset, ``reg_ack`` rises on the
second ``reg_clk`` edge after the first ``reg_clk`` edge that follows that
``clk`` edge. At the nominal clocks, where four ``clk`` cycles are shorter
than one ``reg_clk`` cycle, this is the third ``reg_clk`` edge after the
taking edge.

A read shows a port transfer, or an ``arr_credit`` cycle, sampled on
``clk`` edge A only when it samples the registers on edge A + 2 or later.
For example, a dispatch beat accepted on edge A that takes the pending
mode leaves that mode in ``ECC_INJECT`` for a read on edge A + 1, and a
header accepted on edge A shows in ``STATUS`` [3:2] from a read on edge
A + 2.

Register map
~~~~~~~~~~~~

Unlisted addresses, and the bits outside the listed fields, read 0 and
ignore writes. Counters are 32 bits, saturate at all ones, and clear on
any write.

======= ================== ====== ========== ===========================================
Offset  Name               Access Reset      Fields
======= ================== ====== ========== ===========================================
0x000   ID                 RO     0x474D0nNN [31:16] 0x474D, [15:8] version n (see Revisions), [7:0] NUM_BANKS
0x004   CONTROL            RW     0          [0] PAUSE: no panel starts and no beat issues
0x008   STATUS             RO     \-         [0] link up, [1] gather busy, [3:2] buffers in use, [15:8] credits
0x00C   ECC_INJECT         RW     0          [1:0] MODE, applied to the next accepted dispatch beat (see Meeting requests)
0x010   ECC_CORRECTED      RC     0          Bank reads with at least one corrected word
0x014   ECC_UNCORRECTABLE  RC     0          Bank reads with at least one uncorrectable word
0x018   ECC_LAST_ERROR     RC     0          [8:0] row, [11:9] bank, [12] uncorrectable, [31] valid (eight banks)
0x01C   PERF_DATA_BEATS    RC     0          Data beats issued
0x020   PERF_PAD_BEATS     RC     0          Padded beats issued
0x024   PERF_CREDIT_STALLS RC     0          Cycles the next beat waited for a credit alone
0x028   PERF_DESC_STALLS   RC     0          Cycles an expert's first beat waited for its descriptor
0x02C   PERF_PANELS        RC     0          Panels whose last beat issued
======= ================== ====== ========== ===========================================

In ``STATUS``, gather busy is high from the issue of a panel's first beat
to the issue of its last, paused or not, and [3:2] has one bit for each
index buffer (bit 2 for buffer 0).

RC registers read their count and clear on any write. ``ECC_INJECT``
``MODE`` 1 flips data bit 0 of each of the eight 64-bit words of the beat
as it is written, after the check bits are formed, and ``MODE`` 2 flips
bits 0 and 1 of each word. ``MODE`` 3 is taken as 0 and reads 0. A read
of such a row reports a corrected word (``MODE`` 1, data returned
corrected) or an uncorrectable word (``MODE`` 2, data returned as stored,
``arr_error`` high) in each of its eight words. ``ECC_LAST_ERROR`` takes
the most recent bank read with an error. The outcome of a register write
that meets a beat or an event is given under Meeting requests.

``PERF_DATA_BEATS``, ``PERF_PAD_BEATS`` and ``PERF_PANELS`` count a beat
when it issues. A read that samples on edge E therefore counts the beats
that are on the array port up to cycle E + 7, and also the beats in
flight that a later ``rst_n`` drops. ``ECC_CORRECTED``,
``ECC_UNCORRECTABLE`` and ``ECC_LAST_ERROR`` take a bank read when its
beat is on the array port, so a read that samples on edge E includes the
reads of the beats on the port up to cycle E - 2.

A stall cycle is counted 10 cycles ahead of the array port cycle that it
leaves without a beat. From a panel's first beat on the array port to its
last, every cycle ``m`` without a beat while ``PAUSE`` is 0 counts once.
It counts in ``PERF_DESC_STALLS`` when the next beat is an expert's first
whose descriptor is accepted on edge m - 9 or later, and in
``PERF_CREDIT_STALLS`` otherwise. In the gap before a panel's first beat,
only some of these cycles count, because the ports do not show when that
beat is formed or when the panel's writes have reached the SRAMs.

Revisions
~~~~~~~~~

Two revisions of the eight-bank feeder share one layout below the metal
layers, and the four-bank derivative is built with revision 2. Software
tells them apart by the version and bank fields of ``ID``. Releases 1.4
and 2.1 lower ``dsp_ready``, ``arr_valid`` and ``arr_link_up`` on the edge
at which the ``clk`` reset takes effect (see Resets), where releases 1.2,
1.3 and 2.0 lower them one edge later. ``ID`` does not show this
difference.

======== ============ =============== ==========================================================
Revision ID[15:8]     ID              Difference
======== ============ =============== ==========================================================
1        1            0x474D0108      Release 1.2
2        2            0x474D0208      Releases 1.3 and 1.4: an ``ECC_INJECT`` write made on the
                                      edge that accepts a beat while a mode is pending is kept
                                      (see Meeting requests)
2        2            0x474D0204      Releases 2.0 and 2.1, ``foremast_gmf_n4``: revision 2 with
                                      four banks
======== ============ =============== ==========================================================

Every other behaviour in this document holds for both revisions.

Meeting requests
----------------

The table gives the outcome wherever two requests meet on one row, buffer,
counter or port, or a reset meets a transfer. Where the order is free, the
row says so. A case marked not allowed has no defined outcome, and the
feeder does not check for it.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Dispatch write and gather read of one bank row
     - They do not meet. A write into a slot half that an earlier panel
       reads is held at the dispatch port until that panel's last beat,
       padded or not, has passed the SRAM, and a panel starts only after
       all its own writes have reached the SRAMs. A panel therefore reads
       the data of its own writes, never that of a later panel.
   * - Dispatch beat into a slot half that an earlier panel still reads
     - Held as given under Dispatch port. The beats behind it wait too,
       even those into the other half.
   * - Dispatch beat before its panel's header
     - ``dsp_ready`` stays low until the header has loaded.
   * - Dispatch beats beyond the header's beat count
     - They belong to the next panel and wait for its header.
   * - Two writes to one bank row
     - They reach the SRAM in port order, so the later one is kept. This
       holds across panels, because a bank takes a write of a new panel
       only once the writes of the previous panel there have completed.
   * - A listed slot in a half that the header's ``half`` field leaves out
     - Not allowed. The writes of the next panel into that half are not
       held, so the read of that row can return either panel's data.
   * - Read and write of one bank row at the partition ports
     - A read returns the new row only when the write has reached its
       SRAM first. A read presented in the cycle of the write or in the
       next cycle returns the old row, and one presented two or more cycles
       later returns the new row unless the write is still waiting.
   * - Write that meets reads of its SRAM set at the partition
     - The write waits at the head of the partition's queue, and a second
       write can wait behind it in the input register. After 16 cycles at
       the head the partition pulses ``rsp_wr_wait`` once, and the gather
       leaves one cycle without a read, in which the write reaches its
       SRAM and ``rsp_wr_done`` pulses. Reads of the row meanwhile return
       the old data. In the top this arises only when a ``half`` field
       leaves out a listed half.
   * - Third write to a bank while two have not pulsed ``rsp_wr_done``
     - Not allowed. It replaces the write that waits in the partition's
       input register.
   * - Metadata while both index buffers are in use
     - ``meta_ready`` stays low until the older panel frees its buffer.
   * - New header while the last pass of the panel before is still reading
     - With the other buffer free, the header and the rest of the metadata
       load without waiting for the earlier panel, and the new panel's
       beats are accepted (or held, if they go into the half still being
       read). Its first descriptor leaves once the first beat of the
       previous panel's last expert has issued and the new panel has
       committed, and its first beat issues after the previous panel's last
       beat. With both buffers in use the header waits as above.
   * - Counts that sum to more than 512
     - Not allowed.
   * - ``arr_credit`` and a beat in the same cycle
     - The count is unchanged.
   * - ``arr_credit`` while the count is 255 and no beat issues
     - The credit is dropped.
   * - ``arr_credit`` while ``arr_link_up`` is low
     - The credit is dropped.
   * - First beat of an expert before its descriptor has been accepted
     - The beat waits, and each cycle of the wait counts in
       ``PERF_DESC_STALLS``.
   * - ``PAUSE`` written while beats issue
     - Beats that issued before the write took effect still reach the
       array, the last of them no later than 12 ``clk`` cycles after
       ``reg_ack`` rises. Which beat is the last is free. No panel starts
       while ``PAUSE`` is 1, and a panel in progress resumes at its next
       beat when ``PAUSE`` is cleared. The dispatch and metadata ports keep
       working, the next descriptor can still leave, and the stall
       counters do not count while paused.
   * - Register read of a counter while it counts
     - Returns the value before or after that cycle's event.
   * - Register write that clears a counter in the cycle that it counts
     - The clear wins and that event is not counted. A read after the
       clear returns only events after it, and the clear falls between the
       rise of ``reg_req`` and the rise of ``reg_ack``. ``ECC_LAST_ERROR``
       behaves the same way against a new error.
   * - Counter at all ones and a new event
     - The counter stays at all ones.
   * - Errors in both halves of one beat
     - Each half counts once in its counter. ``ECC_LAST_ERROR`` takes the
       half with an uncorrectable word, and half 0 when both or neither have
       one.
   * - Corrected and uncorrectable words in one bank read
     - The read counts in both ``ECC_CORRECTED`` and
       ``ECC_UNCORRECTABLE``, and ``ECC_LAST_ERROR`` bit 12 is set.
   * - ``ECC_INJECT`` write made on the edge that accepts a dispatch beat
     - With no mode pending, that beat takes none and the new mode goes
       with the next accepted beat. With a mode still pending, that beat
       takes the old mode. In revision 1 the new mode is then lost, so
       ``ECC_INJECT`` reads 0 afterwards, and software must write
       ``ECC_INJECT`` only while it reads 0. In revision 2 the new mode
       stays pending and goes with the next accepted beat, which may be
       the one accepted on the next edge.
   * - ``ECC_INJECT`` write one edge before or after a beat's acceptance
     - A write on the edge before the acceptance, with no beat accepted on
       that edge, gives the beat the new mode. A write on the edge after a beat took the old mode stays
       pending for the next beat accepted after the write. Both revisions
       behave alike here, and a mode travels with its beat, also while the
       beat is held at the dispatch port.
   * - ``ECC_INJECT`` write while a mode is pending and no beat arrives
     - The new mode replaces the old one.
   * - ``rst_n`` during dispatch, metadata and descriptor transfers
     - The ports work on until the reset takes effect (see Resets), and
       the transfers made until then are lost with the rest of the
       ``clk`` domain. ``wsd_valid`` can fall without a transfer at that
       edge. After the reset the ports take a new panel, starting with its
       header.
   * - ``rst_n`` in mid panel (link down)
     - The panels, index buffers, credits and beats in flight are dropped,
       and ``arr_valid`` and ``arr_link_up`` are low from the third edge.
       Writes in flight may or may not reach the SRAMs, and rows written
       earlier are kept. A write accepted at least 20 cycles before
       ``rst_n`` falls has reached its SRAM, unless it or a beat ahead of
       it was held for an earlier panel's reads. The weight loader must
       discard its unused descriptors (see Weight-switch descriptor port),
       and the array sends its buffer depth again after ``arr_link_up``
       rises.
   * - Register access while ``rst_n`` is low
     - Waits, and completes after the reset ends.
   * - ``rst_n`` during a register access
     - The access completes after the reset ends with its original address
       and data, unless it was made and acknowledged before the reset took
       effect. An access can be made both before and after the reset, so a
       write leaves its register at the written value or at its reset
       value, and a read returns a value from before or after the reset.
   * - ``reg_rst_n`` during a register access
     - ``reg_ack`` falls at once, and the access is not acknowledged. It is
       made once with its original content if its request has reached the
       ``clk`` domain, and otherwise not at all, so an interrupted write
       leaves its register at the old or the written value. After the
       reset a new request is taken once the ``clk`` side has dropped its
       acknowledge, and a ``reg_req`` held high through the reset counts as
       a new request.
   * - ``rst_n`` and ``reg_rst_n`` together
     - Each domain resets as it does alone.

Resets
------

=============== ====================== ============================================================
Reset           Minimum length         Effect
=============== ====================== ============================================================
``rst_n``       16 ``clk`` cycles      Clears the ``clk`` domain: panels, buffers, credits, beats in
                                       flight, counters and registers. ``arr_link_up``,
                                       ``dsp_ready``, ``meta_ready``, ``wsd_valid`` and
                                       ``arr_valid`` are low once the reset has taken effect. SRAM
                                       contents are kept.
``reg_rst_n``   8 ``reg_clk`` cycles   Clears the ``reg_clk`` front end. ``reg_ack`` is low.
=============== ====================== ============================================================

``rst_n`` is asserted asynchronously and released synchronously to
``clk``. ``reg_rst_n`` is asserted asynchronously and released
synchronously to ``reg_clk``. Both clocks must run during their resets,
and the two resets may be asserted and released in any order.

The ``clk`` domain's reset takes effect on the third rising edge of
``clk`` after ``rst_n`` falls. ``dsp_ready``, ``meta_ready``,
``wsd_valid``, ``arr_valid`` and ``arr_link_up`` fall at that edge, so a
port can complete a transfer on the first three edges after the fall and
on no later edge, and a credit sent in the cycle after the third edge or
later is not counted. The reset ends on the fifth rising edge after ``rst_n`` rises,
and ``arr_link_up`` and ``meta_ready`` rise on the sixth, or one edge later
when the release meets the synchroniser's setup window. ``reg_ack`` falls
as soon as ``reg_rst_n`` falls, and the front end leaves reset on the
fourth ``reg_clk`` edge after ``reg_rst_n`` rises. The first transfer
after a reset can be made in the cycle after the ready or acknowledge
signal allows it.

Partition ports (gmf_bank)
--------------------------

Each bank partition is one ``gmf_bank`` (``gmf_bank_n4`` in the
derivative, whose row ports are 10 bits wide). Its inputs are sampled by its
input register, and its outputs come from registers.

=================== ====== ======== ==========================================================
Port                Dir    Width    Description
=================== ====== ======== ==========================================================
clk                 in     1        Main clock
rst                 in     1        Synchronous reset, active high
req_rd_valid        in     1        Read request
req_rd_row          in     9        Bank row of the read
req_wr_valid        in     1        Write request
req_wr_row          in     9        Bank row of the write
req_wr_data         in     512      Write data, eight 64-bit words
req_wr_inject       in     2        ``ECC_INJECT`` mode for this write
rsp_data            out    512      Corrected read data
rsp_corrected       out    1        A word of the read was corrected
rsp_uncorrectable   out    1        A word of the read was uncorrectable
rsp_wr_done         out    1        One pulse for each write when it reaches its SRAM
rsp_wr_wait         out    1        One pulse when a waiting write has waited 16 cycles
scan_en             in     1        Scan shift enable
scan_in             in     4        Scan chain inputs
scan_out            out    4        Scan chain outputs
=================== ====== ======== ==========================================================

A read sampled at partition edge 2 gives ``rsp_data`` and its flags after
partition edge 6, so a request presented to the partition in cycle ``m``
has its response in cycle ``m + 5``. The response registers load only on
a read and otherwise hold their last value. The spine may send at most
two writes to a bank whose ``rsp_wr_done`` pulses it has not seen.

Four-bank derivative
--------------------

``foremast_gmf_n4`` holds the same 512-slot panel in four banks of 1,024
rows. Every port, transfer, order, latency and meeting rule above holds
for it, with these differences.

=========================== ================================= =================================
Item                        ``foremast_gmf``                  ``foremast_gmf_n4``
=========================== ================================= =================================
Banks, pairs                8 banks, ``NP`` = 4               4 banks, ``NP`` = 2
Bank row of slice (s, j)    ``s``                             ``(j div 2) * 512 + s``
Bank rows, SRAM sets        512 rows, sets 0 and 1            1,024 rows, sets 0 to 3
ID                          0x474D0108 (rev. 1), 0x474D0208   0x474D0204
``ECC_LAST_ERROR`` row      [8:0]                             [9:0]
``ECC_LAST_ERROR`` bank     [11:9], banks 0 to 7              [11:10], banks 0 to 3
Scan chains                 41: 0 to 31 partitions, 32 to 39  25: 0 to 15 partitions, 16 to 23
                            spine ``clk``, 40 ``reg_clk``     spine ``clk``, 24 ``reg_clk``
Partition row ports         9 bits                            10 bits
Sustained throughput goal   0.9 slices a cycle                0.75 slices a cycle
=========================== ================================= =================================

Set ``n`` of a bank holds bank rows ``256n`` to ``256n + 255``, so sets 0
and 2 hold the low slot half and sets 1 and 3 the high slot half, and a
gather from one slot half never meets a dispatch into the other on one
SRAM. Because the bank and row fields share bits [11:0] in both products,
``ECC_LAST_ERROR`` bits [30:13] read 0 in both. No register field can name
a bank above 3 in the derivative: pair numbers are 0 and 1, and the bank
field has two bits. Addresses, counters and every other field are as at
eight banks.
