// Shared constants

// Bank count of the build
// The four-bank product defines GMF_N4, which names its modules
// foremast_gmf_n4 and gmf_bank_n4 and gives four banks. Without it the
// build is the eight-bank block of releases 1.2 and 1.3. GMF_NUM_BANKS
// alone gives another count, which elaboration stops at.
`ifdef GMF_N4
`ifndef GMF_NUM_BANKS
`define GMF_NUM_BANKS 4
`endif
`endif
`ifndef GMF_NUM_BANKS
`define GMF_NUM_BANKS 8
`endif

package gmf_pkg;

  localparam int NUM_BANKS = `GMF_NUM_BANKS;
  localparam int PAIR_BITS = $clog2(NUM_BANKS / 2);
  localparam int DATA_BITS = 512;
  localparam int CODE_BITS = 576;
  localparam int WORDS = 8;
  localparam int SCAN_BANK = 4;

  // Partition sizes
  // Four banks hold the same panel in banks twice as deep, four SRAM sets
  // of 256 rows each.
  localparam int SETS = 16 / NUM_BANKS;
  localparam int SET_ROW_BITS = 8;
  localparam int BANK_ROW_BITS = SET_ROW_BITS + $clog2(SETS);
  localparam int CHECK_BITS = 8;
  localparam int WAIT_CYCLES = 16;

  // Hsiao (72,64) check rows
  // Data bit i of a word enters check bit k when bit i of row k is set. The
  // columns are the 56 patterns of weight 3 followed by the eight rotations of
  // 8'h1f, so every check bit covers 26 data bits.
  localparam logic [CHECK_BITS-1:0][63:0] ECC_ROW = {
    64'hf8fffff800000000,
    64'h7cfc0007fff00000,
    64'h3e83e007c00ffc00,
    64'h1f421e043c0f03f0,
    64'h8f2111c22388e38e,
    64'hc710893112649a6d,
    64'he30844a88952555b,
    64'hf104225844b12cb7
  };

endpackage
