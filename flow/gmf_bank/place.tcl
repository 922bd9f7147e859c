# gmf_bank placement

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan_stitch.tcl
flow_read_stage 3_pdn

# Global placement
# The cells fill a sixth of the free core, so the target density keeps them
# in clusters beside their pins and SRAM edges rather than spread thin over
# the whole strip and both channels.
set place_density 0.6
global_placement -timing_driven -routability_driven -density $place_density
puts "place: global placement done"

# Stitch the scan chains by place
flow_scan_stitch scan_in scan_out

# Buffer the ports, then repair slew, load and fan-out, and legalise
# Every switching port must meet a buffer before any logic, and the repairs
# keep these buffers.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
puts "place: design repaired and legalised"

# Repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
flow_report 4_place
write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def
