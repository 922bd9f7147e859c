# foremast_gmf placement

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan_stitch.tcl
source flow/foremast_gmf/scan_chains.tcl
source flow/foremast_gmf/port_buffers.tcl
flow_read_stage 3_pdn

# Keep a site free beside every cell
# In the densest clusters the router could not reach some pins once the
# hold buffers came in, and left a lone M1 fault through every seed.
set_placement_padding -global -left 1 -right 1

# Global placement
# The spine's cells fill a tenth of its rows, so repairs may spend area
# freely for time: the broadcast write bus and the port gates behind the
# spine reset need wide buffers over long wires. Repairs also go on past the
# worst end to the others that are within reach.
flow_hook_spend_area

# A high target density keeps each unit's cells in a tight cluster, so the
# only long wires are those between units. Over three seeds, 0.7 left the
# worst end 10 to 31 ps short, where 0.5 left it 23 to 60 ps short.
set place_density 0.7
global_placement -timing_driven -density $place_density
puts "place: global placement done"

# Stitch the spine chains by place
flow_stitch_spine

# Buffer the ports
# The chain ends stitched above are among the ports that need a buffer.
puts "place: [top_buffer_ports] port buffers"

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
