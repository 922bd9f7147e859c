# foremast_gmf placement

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan_stitch.tcl
source flow/foremast_gmf/scan_chains.tcl
flow_read_stage 3_pdn

# Buffer the ports
# Every port that meets logic or a partition pin gets a buffer of its own,
# so that no port drives or loads the logic behind it directly. The port's
# own net is kept as it is, so that later repairs can't take the buffer out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  set name [$term getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk reg_clk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$term getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  regsub -all {[^A-Za-z0-9]} $name _ stem
  if {[$term getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects [get_ports $name]] \
      -location $location -buffer_name port_$stem -net_name port_$stem
  } else {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_ports $name] \
      -location $location -buffer_name port_$stem -net_name port_$stem
  }
  [$term getNet] setDoNotTouch 1
  incr port_buffers
}
puts "place: $port_buffers port buffers"

# Global placement
# The spine's cells fill a tenth of its rows, so repairs may spend area
# freely for time: the broadcast write bus and the port gates behind the
# spine reset need wide buffers over long wires. Repairs also go on past the
# worst end to the others that are within reach.
set_opt_config -area_per_period 20 -close_reachable 1

# A high target density keeps each unit's cells in a tight cluster, so the
# only long wires are those between units. Over three seeds, 0.7 left the
# worst end 10 to 31 ps short, where 0.5 left it 23 to 60 ps short.
set place_density 0.7
global_placement -timing_driven -density $place_density
puts "place: global placement done"

# Stitch the spine chains by place
flow_stitch_spine

# Repair slew, load and fan-out, then legalise
estimate_parasitics -placement
repair_design
detailed_placement
puts "place: design repaired and legalised"

# Repair setup on the legal placement
# Pin swaps and small rebuilds are allowed. Sizing alone left the port gates
# behind the spine reset (meta_ready and wsd_valid) about 20 ps short.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
flow_report 4_place
report_checks -path_delay max -group_path_count 5 -format end
write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def
