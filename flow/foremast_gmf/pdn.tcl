# foremast_gmf power grid

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/foremast_gmf/straps.tcl
flow_read_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid
# Rails on M1 and M2 follow the rows, and M5 and M6 straps feed them. The M5
# and M6 straps stop at the partitions, which close M1 to M6. The M9 straps,
# on which the bumps land, are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset

# Upper grid over the whole block
# M7 crosses every partition's M6 supply pins, and M8 joins M7 to the M9
# straps under the bumps.
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
  -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
  -pitch $strap_m8_pitch -offset $strap_m8_offset

# M9 under the bump columns
# Columns alternate VDD and VSS, so each supply repeats at twice the bump
# pitch, with straps of its own centred under each of its columns. The
# offset places a strap's centre line.
source flow/foremast_gmf/bumps.tcl
set supply_pitch [expr {2 * $bump_pitch}]
foreach net {VDD VSS} first [list $bump_x0 [expr {$bump_x0 + $bump_pitch}]] {
  for {set strap 0} {$strap < $strap_m9_count} {incr strap} {
    set shift [expr {($strap - ($strap_m9_count - 1) / 2.0) * $strap_m9_step}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_m9_width \
      -pitch $supply_pitch -offset [expr {$first + $shift}]
  }
}

# Vias between the layers
# Cut pitches above M6 keep the kit's via spacing, which pdngen's default
# arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition grid
# The M7 straps drop onto the M6 supply pins of every partition they cross.
# The spine's M5 and M6 straps stop 4 um short of each partition's pin edge,
# so that the top's wires reach the M4 and M6 pins there. Straps that ended
# 0.1 um from the west partitions' pins left about 400 shorts and spacing
# faults with the pin wires.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells [flow_bank_master] -halo {4.0 0 4.0 0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# Index SRAM grid
# The SRAMs' supply pins are M4 bars across each macro, and the M5 straps
# that pass over them drop onto every bar they cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check that every supply pin is reached
check_power_grid -net VDD
check_power_grid -net VSS

# Write the bumps for the drop analysis
flow_write_bumps $flow_dir/bumps.csv

flow_report 3_pdn
write_db $flow_dir/3_pdn.odb
write_def $flow_dir/3_pdn.def
