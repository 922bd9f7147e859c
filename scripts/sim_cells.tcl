# Cell models from the kit's Liberty

# Read the function of every cell of the three flavours. Clock gates have no
# function in the Liberty and are left out, since the project models them.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      yosys read_liberty -ignore_miss_func $lib
    }
  }
}
yosys write_verilog -noattr $::env(CHECKS_CELLS)
