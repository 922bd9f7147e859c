// SRAM upset controls
package gmf_sram_upset;

  // While armed, each SRAM model of that word width flips the mask bits of
  // its stored row at every clock edge, so a testbench holds it armed for
  // one edge only.
  bit armed = 1'b0;
  int width = 0;
  bit [7:0] row = '0;
  bit [127:0] mask = '0;

endpackage
