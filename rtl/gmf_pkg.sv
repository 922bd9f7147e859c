// Shared constants
package gmf_pkg;

  localparam int NUM_BANKS = 8;
  localparam int BANK_ROW_BITS = 9;
  localparam int DATA_BITS = 512;
  localparam int CODE_BITS = 576;
  localparam int WORDS = 8;
  localparam int SCAN_BANK = 4;

endpackage
