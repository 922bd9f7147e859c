# foremast_gmf floorplan

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan_swap.tcl
source flow/foremast_gmf/straps.tcl
flow_read_stage synth

# Outline
# The partitions stand in rows on each side of the spine, four rows at eight
# banks and two at four, with 5 um channels between rows. Each row sits on a
# multiple of 0.192 um, so that the partition's M4 (0.048 um) and M6 (0.064
# um) pins stay on the top's tracks.
# The width is what gives 1.6:1, but never less than a spine of 110 um for
# the 1,100 array and descriptor pins on the north edge and the two lanes
# and the write bus beside them. A 1.08 um margin round the core keeps the
# rails and their vias at the core's edge inside the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_master_name [flow_bank_master]
set bank_master [[ord::get_db] findMaster $bank_master_name]
set rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master_name} {
    incr rows
  }
}
set rows [expr {$rows / 2}]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set channel 5.0
set margin 1.08
set pin_grid 0.192
set row_height 0.27
set site_width 0.054
set aspect 1.6
set spine_least 110.0

proc snap_up {value step} {
  expr {abs(ceil($value / $step - 1e-6) * $step)}
}
proc snap_down {value step} {
  expr {abs(floor($value / $step + 1e-6) * $step)}
}

set row_y {}
for {set row 0} {$row < $rows} {incr row} {
  lappend row_y [snap_up [expr {$margin + $row * ($bank_height + $channel)}] $pin_grid]
}
set core_height [snap_up [expr {[lindex $row_y end] + $bank_height - $margin}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]
set side [expr {2 * ($margin + $bank_width + $channel)}]
set spine_width [expr {max($spine_least, $die_height / $aspect - $side)}]
set die_width [snap_up [expr {$side + $spine_width}] [expr {8 * $site_width}]]
set spine_west [expr {$margin + $bank_width + $channel}]
set spine_east [expr {$die_width - $margin - $bank_width - $channel}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f by %.3f um (%.2f:1), partitions %.3f by %.3f um, spine %.3f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $bank_width $bank_height [expr {$spine_east - $spine_west}]]

# Place the partitions and the index SRAMs
source flow/foremast_gmf/macros.tcl

# Cut rows round the macros and add taps
# The halo equals the channel, so the channels between partitions and the
# strips beside the spine get no rows, and the spine keeps whole rows.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $channel \
  -halo_width_y $channel

# Place the pins
source flow/foremast_gmf/pins.tcl

# Swap in the scan flops
flow_scan_swap scan_en

# Keep the metadata port's flops beside their pins
# The regions take the scan flops, so they follow the swap.
source flow/foremast_gmf/regions.tcl

flow_report 2_floorplan
write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
