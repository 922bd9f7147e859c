Units
=====

This page gives the module of each unit, its file and the signals between
units. Every module is in ``rtl/``, one module to a file named after it.
Shared constants are in ``rtl/gmf_pkg.sv``.

Package
-------

================= ======= =====================================================
Name              Value   Meaning
================= ======= =====================================================
NUM_BANKS         8       Default of ``foremast_gmf.NUM_BANKS``
BANK_ROW_BITS     9       Bank row width for eight banks
DATA_BITS         512     Data bits of one bank row
CODE_BITS         576     Stored bits of one bank row
SCAN_BANK         4       Scan chains of one partition
================= ======= =====================================================

Modules
-------

==================== =========== ===========================================================
Module               Level       Function
==================== =========== ===========================================================
foremast_gmf         top         Spine and the ``NUM_BANKS`` partitions
gmf_reset            top         Reset synchronisers, pipelined partition resets
gmf_reset_sync       top         Wrapper: asynchronous-assert reset synchroniser
gmf_sync             both        Wrapper: two-flop synchroniser
gmf_clock_gate       both        Wrapper: integrated clock gate (ICGx1_ASAP7_75t_R)
gmf_sram_256x128     partition   Wrapper of ``fakeram_256x128``
gmf_sram_256x64      partition   Wrapper of ``fakeram_256x64``
gmf_sram_256x32      top         Wrapper of ``fakeram7_256x32``
gmf_bank             partition   One bank partition
gmf_bank_queue       partition   Request queue with two write entries
gmf_ecc_encode       partition   One (72,64) Hsiao encoder
gmf_ecc_decode       partition   Eight-word syndrome and correction pipeline
gmf_dispatch_ingress top         ``dsp_`` port, FIFO, panel assignment, hazard hold, credits
gmf_write_station    top         Write bus station between ingress and partitions
gmf_scheduler        top         Loader, tile mapper, gather and sequencer with the index buffers
gmf_meta_loader      top         ``meta_`` port, header and count parsing, index buffers
gmf_tile_mapper      top         Prefix sums and tile search for each buffer
gmf_gather           top         Gather scheduler, tile buffer, credit counter, issue register
gmf_wsd_sequencer    top         ``wsd_`` port
gmf_request_station  top         Read request station of one pair
gmf_response_lane    top         Response stations and lane merge of one half
gmf_array_egress     top         Sideband delay line, ``arr_`` output registers, link up
gmf_reg_frontend     top         ``reg_`` port in ``reg_clk``
gmf_reg_file         top         Registers and counters in ``clk``
==================== =========== ===========================================================

Signals between spine units
---------------------------

All are in the ``clk`` domain and registered at their source unless
marked. ``b`` is an index buffer, 0 or 1. Panels use the buffers in turn,
so the loader, the ingress and the gather each keep a one-bit pointer
that steps through the same sequence.

================================ ==================== ===================== =========================================================
Signal                           From                 To                    Meaning
================================ ==================== ===================== =========================================================
rst                              gmf_reset            spine units           Synchronous reset, active high
rst_next                         gmf_reset            ingress, egress       The value of ``rst`` on the next edge (releases 1.4 and 2.1)
bank_rst[k]                      gmf_reset            partition k           Partition reset, released on the same edge as ``rst``
panel_loaded[1:0]                gmf_meta_loader      ingress, gather       Header of buffer ``b`` has loaded; low once freed
panel_committed[1:0]             gmf_meta_loader      gather, sequencer     All metadata of buffer ``b`` has loaded
panel_beats0/1[12:0]             gmf_meta_loader      ingress               Header beat count of buffer ``b``
panel_half0/1[1:0]               gmf_meta_loader      ingress               Header slot halves of buffer ``b`` (0 taken as 3)
panel_writes_done[1:0]           gmf_dispatch_ingress gather                All beats of buffer ``b`` have reached the SRAMs
panel_free[1:0]                  gmf_gather           loader, ingress       One-cycle pulse: buffer ``b``'s last beat, padded or not, passed the SRAM
gather_sel                       gmf_gather           ingress               Buffer of the oldest panel in use
issue_valid                      gmf_gather           stations, egress      A beat is in the issue register (edge 0)
issue_read                       gmf_gather           stations              The beat reads a pair (not padded)
issue_pair[1:0]                  gmf_gather           stations, egress      Pair of the beat
issue_row[8:0]                   gmf_gather           stations, egress      Bank row of the beat
issue_mask                       gmf_gather           egress                Padded beat
issue_first                      gmf_gather           egress                First beat of an expert in a pass
credit_return                    gmf_array_egress     gather                ``arr_credit`` registered once, gated by link up
bank_wr_wait                     ingress (OR)         gather                OR of the partitions' ``rsp_wr_wait``; one bubble each
pause                            gmf_reg_file         gather                ``CONTROL.PAUSE``
ecc_inject[1:0]                  gmf_reg_file         ingress               Pending ``ECC_INJECT`` mode
ecc_inject_taken                 gmf_dispatch_ingress reg file              The pending mode went with an accepted beat
stat_busy                        gmf_gather           reg file              A panel is being gathered
stat_buffers[1:0]                gmf_meta_loader      reg file              Buffers in use
stat_credits[7:0]                gmf_gather           reg file              Credit count
perf_data_beat                   gmf_gather           reg file              A data beat issued
perf_pad_beat                    gmf_gather           reg file              A padded beat issued
perf_credit_stall                gmf_gather           reg file              A beat was ready and the credit count was 0
perf_desc_stall                  gmf_gather           reg file              A first beat waited for its descriptor
perf_panel                       gmf_gather           reg file              A panel issued its last beat
ecc_event_valid                  gmf_array_egress     reg file              A data beat reached edge 9
ecc_corrected[1:0]               gmf_array_egress     reg file              Per half: corrected flag of that beat
ecc_uncorrectable[1:0]           gmf_array_egress     reg file              Per half: uncorrectable flag of that beat
ecc_row[8:0], ecc_pair[1:0]      gmf_array_egress     reg file              Row and pair of that beat
================================ ==================== ===================== =========================================================

``gmf_scheduler`` holds the loader, the tile mapper, the gather, the
sequencer and the two index SRAMs, and its ports are the ``meta_`` and
``wsd_`` ports, ``clk``, ``rst`` and the signals above that it sources or
takes. The signals among its own units are named in ``gmf_scheduler``.
The sequencer follows the tile mapper's list of experts one expert ahead
of the gather, and the gather tells it when each expert's first beat
issues.

Wrappers
--------

================= ===========================================================================
Module            Ports
================= ===========================================================================
gmf_sram_256x128  ``clk``, ``enable``, ``write_enable``, ``address[7:0]``, ``write_data[127:0]``, ``read_data[127:0]``
gmf_sram_256x64   as above with 64-bit data
gmf_sram_256x32   as above with 32-bit data
gmf_clock_gate    ``clk``, ``enable``, ``test_enable``, ``gated_clk``
gmf_sync          parameter ``WIDTH``; ``clk``, ``rst``, ``data_in[WIDTH-1:0]``, ``data_out[WIDTH-1:0]``
gmf_reset_sync    ``clk``, ``async_rst_n``, ``test_mode``, ``rst_n_out``
================= ===========================================================================

An SRAM reads on a rising edge with ``enable`` high and ``write_enable``
low, and writes the whole row with both high. ``read_data`` then holds
until the next read. ``gmf_sync`` resets both stages to 0 with its
synchronous ``rst``. ``gmf_reset_sync`` asserts ``rst_n_out``
asynchronously, releases it after two edges, and passes ``async_rst_n``
straight through while ``test_mode`` is high.

Pipeline
--------

=========== ============================= ====================== ==================================
Clock edge  Register                      Unit                   Content
=========== ============================= ====================== ==================================
\-2         credit input register         gmf_array_egress       ``arr_credit``
\-1         credit counter                gmf_gather             count, 0 to 255
0           issue register                gmf_gather             ``issue_*``
1           request station               gmf_request_station    valid, row for the pair
2           partition input register      gmf_bank               ``req_rd_*``
3           SRAM                          gmf_bank               read
4           raw data register             gmf_ecc_decode         576 bits
5           syndrome register             gmf_ecc_decode         576 bits and 64 syndrome bits
6           corrected data register       gmf_ecc_decode         512 bits, flags
7           response station              gmf_response_lane      row 0, row 1, rows 2-3 selected
8           lane merge register           gmf_response_lane      512 bits, flags
9           array output register         gmf_array_egress       ``arr_*``
=========== ============================= ====================== ==================================

The sideband (valid, read, pair, row, mask, first) runs in the egress
delay line from edge 1 to edge 9. The response lanes take their selects
from it: the edge 7 stations of rows 0 and 1 load when the beat at delay
stage 6 reads their pair, the rows 2-3 station takes an AND-OR of the two
banks by that pair, and the edge 8 merge takes an AND-OR of the three
stations by the pair at stage 7. No select depends on a register being
zero when idle.
