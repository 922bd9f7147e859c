# Netlist and estimated parasitics of a layout

set def $::env(CHECKS_DEF)
set netlist $::env(CHECKS_NETLIST)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count 4
puts "netlist: reading $def"
if {![file exists $def]} {
  error "no layout $def"
}

# Read the kit, the level's SRAMs and blocks, and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
foreach view $::env(FLOW_BLOCK_LEFS) {
  read_lef $view
}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach view $::env(FLOW_BLOCK_LIBS) {
  read_liberty [string map {CORNER SS} $view]
}
read_def $def

# Write the netlist without taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "netlist: wrote $netlist"

# Estimate the wires from the placement
# Clock nets are taken on M5, as the flow takes them.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(CHECKS_SPEF)
puts "netlist: wrote estimated parasitics $::env(CHECKS_SPEF)"
