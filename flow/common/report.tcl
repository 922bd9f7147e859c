# Stage reports

# Write the timing and area of a stage, and print its summary
# Cells are counted without taps, and utilisation counts cells, taps and
# macros over the core. Fillers and decaps count in neither.
proc flow_report {stage} {
  global flow_reports
  set file $flow_reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      if {![string match *WELLTAP* [$master getType]]} {
        incr cells
      }
    }
  }
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set summary [format "%s: wns %.1f ps, tns %.1f ps, hold %.1f ps, %d cells (%.1f%% SLVT), %.0f um2 of cells, utilisation %.1f%%" \
    $stage $wns $tns $hold $cells [expr {100.0 * $slvt / max(1, $cells)}] $cell_area $utilisation]
  puts $summary
  set channel [open $flow_reports/${stage}_summary.txt w]
  puts $channel $summary
  close $channel
}
