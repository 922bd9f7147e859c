# Hold buffer census of one level

# Counts the hold buffers of a routed layout by the class of the endpoint
# that they hold, with their area and their share of the level's power.
# A hold buffer is a cell that hold repair inserted (hold<N>). Its chain is
# followed forward through further hold and plain buffers to the pins that
# it feeds, and back through them to the pin or port that drives it.
# The class is taken from the first rule that matches:
#   scan       a sink is a scan flop's scan input
#   partition  a sink is a partition's input pin (top)
#   sram       a sink is an SRAM's input pin
#   output     a sink is an output port
#   response   the source is a partition's output pin (top)
#   input      the source is an input port
#   internal   the rest
# Power is the timer's report at the level's first corner, with its default
# activity, so the share is a ratio between cells timed alike, not the
# sign-off figure. It is given against the level's standard cells, whose
# power the hold buffers add to; the macros' and partitions' own views are
# left out of that figure.
#
# Settings: CENSUS_STAGE (default 6_final), CENSUS_SPEF (optional, CORNER
# for the corner), CENSUS_OUT (report file).

source flow/common/setup.tcl
source flow/common/scan_stitch.tcl
# A level's SDC times its ports against the registers' mean clock arrival
# once the tree is built, by the level's own procedures where it has them.
# A top, which is read with its partition's views, takes the top flow's.
set census_flow flow/$flow_level
if {![file isdirectory $census_flow] && [info exists ::env(FLOW_BLOCK_LEFS)] && $::env(FLOW_BLOCK_LEFS) ne ""} {
  set census_flow flow/foremast_gmf
}
if {[file exists $census_flow/references.tcl]} {
  source $census_flow/references.tcl
}
set ::clock_tree_built 1
set stage 6_final
if {[info exists ::env(CENSUS_STAGE)] && $::env(CENSUS_STAGE) ne ""} {
  set stage $::env(CENSUS_STAGE)
}
flow_read_stage $stage
set_propagated_clock [all_clocks]
if {[info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne ""} {
  if {[llength $flow_corners] == 1} {
    read_spef [string map [list CORNER $flow_corners] $::env(CENSUS_SPEF)]
  } else {
    foreach corner $flow_corners {
      read_spef -corner $corner [string map [list CORNER $corner] $::env(CENSUS_SPEF)]
    }
  }
} else {
  estimate_parasitics -placement
}
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]

# Find the partition master, whose copies are named g_bank[k].u_bank
# A layout read from DEF keeps the escapes of the brackets.
set census_partitions {}
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\?\[\d+\\?\]\.u_bank$} [$inst getName]]} {
    lappend census_partitions [[$inst getMaster] getName]
  }
}
set census_partitions [lsort -unique $census_partitions]

proc census_is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}
proc census_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

# Sinks of a hold buffer's chain, as {kind name pin}
proc census_sinks {inst {through_buffers 1}} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set sink [$term getInst]
      if {[census_is_hold $sink] || ($through_buffers && [census_is_buffer $sink])} {
        lappend pending $sink
      } else {
        lappend sinks [list inst [$sink getName] [[$term getMTerm] getName] [[$sink getMaster] isBlock] [[$sink getMaster] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName] {} 0 {}]
      }
    }
  }
  return $sinks
}

# Source of a hold buffer's chain, as {kind name master}
proc census_source {inst} {
  set cell $inst
  while {1} {
    set input ""
    foreach term [$cell getITerms] {
      if {[$term isInputSignal]} {
        set input $term
        break
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return [list none {} {}]
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] {}]
      }
    }
    set driver [flow_net_driver $net]
    if {$driver eq ""} {
      return [list none {} {}]
    }
    if {[census_is_hold $driver] || [census_is_buffer $driver]} {
      set cell $driver
      continue
    }
    return [list inst [$driver getName] [[$driver getMaster] getName] [[$driver getMaster] isBlock]]
  }
}

proc census_class {inst} {
  set sinks [census_sinks $inst]
  set source [census_source $inst]
  foreach rule {scan partition sram output} {
    foreach sink $sinks {
      lassign $sink kind name pin is_block master
      switch $rule {
        scan {
          if {$kind eq "inst" && $pin eq "SI"} { return scan }
        }
        partition {
          if {$kind eq "inst" && $master in $::census_partitions} { return partition }
        }
        sram {
          if {$kind eq "inst" && $is_block && $master ni $::census_partitions} { return sram }
        }
        output {
          if {$kind eq "port"} { return output }
        }
      }
    }
  }
  lassign $source kind name master is_block
  if {$kind eq "inst" && $master in $::census_partitions} {
    return response
  }
  if {$kind eq "port"} {
    return input
  }
  return internal
}

# Count
set classes {scan partition sram output response input internal}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set names($class) {}
}
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set std_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr cells
  set a [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $a}]
    lappend std_names [$inst getName]
  }
  if {![census_is_hold $inst]} {
    continue
  }
  set class [census_class $inst]
  incr count($class)
  set area($class) [expr {$area($class) + $a}]
  lappend names($class) [$inst getName]
}

# Clock arrival difference behind each class
# For each pin that a class's chains end on, the hold path at the fast
# corner with the chains in place: the capture clock's arrival at the
# endpoint (with the derate and less the common-path credit) less the
# launch, which is the launching register's clock arrival or, for a port,
# the arrival that its input delay gives. Only pins that hold buffers feed
# directly are taken. The median and range are given, with the median of
# what the path asks over the capture clock (library hold and uncertainty),
# and the median delay from the launch to the endpoint, clock-to-output and
# hold buffers included.
set fast [lindex $flow_corners end]
proc census_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
foreach class $classes {
  set skew($class) {}
  set need($class) {}
  set delay($class) {}
  set ends {}
  foreach name $names($class) {
    foreach sink [census_sinks [$block findInst $name] 0] {
      lassign $sink kind sink_name pin
      if {$kind eq "inst"} {
        dict set ends "$sink_name/$pin" 1
      } else {
        dict set ends $sink_name 1
      }
    }
  }
  foreach end [dict keys $ends] {
    set pin [get_pins -quiet $end]
    if {![llength $pin]} {
      set pin [get_ports -quiet $end]
    }
    if {![llength $pin]} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -to $pin -corner $fast] 0]
    if {$path eq "" || ![$path is_check]} {
      continue
    }
    # A port launches at its data arrival, a register at its clock pin
    set first [lindex [$path points] 0]
    set launch [expr {[$first arrival] * 1e12}]
    set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [$first pin]] -filter "name == CLK"]
    if {[llength $clock_pin]} {
      set launch [get_property $clock_pin arrival_min_rise]
    }
    set capture [expr {([$path target_clk_delay] - [$path check_crpr]) * 1e12}]
    set arrival [expr {[$path data_arrival_time] * 1e12}]
    lappend skew($class) [expr {$capture - $launch}]
    lappend need($class) [expr {[$path data_required_time] * 1e12 - $capture}]
    lappend delay($class) [expr {$arrival - $launch}]
  }
}

# Power of each class against the level's
proc census_power {insts} {
  if {![llength $insts]} {
    return 0.0
  }
  set sum 0.0
  for {set i 0} {$i < [llength $insts]} {incr i 2000} {
    set chunk [get_cells [lrange $insts $i [expr {$i + 1999}]]]
    with_output_to_variable text {report_power -corner [lindex $::flow_corners 0] -instances $chunk -digits 9}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line -> internal switching leakage all name]} {
        set sum [expr {$sum + $all}]
      }
    }
  }
  return $sum
}
with_output_to_variable text {report_power -corner [lindex $flow_corners 0] -digits 9}
set level_power ""
set level_leakage ""
foreach line [split $text "\n"] {
  if {[regexp {^Total\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} $line -> internal switching leakage all]} {
    set level_power $all
    set level_leakage $leakage
  }
}
if {$level_power eq ""} {
  error "census: no Total line in the power report"
}
set std_power [census_power $std_names]
if {$std_power <= 0.0} {
  error "census: no power read for the standard cells"
}

set out $flow_reports/hold_census.rpt
if {[info exists ::env(CENSUS_OUT)] && $::env(CENSUS_OUT) ne ""} {
  set out $::env(CENSUS_OUT)
}
set channel [open $out w]
set total_count 0
set total_area 0.0
set total_power 0.0
set lines {}
lappend lines [format "census %s %s: %d cells, %.1f um2 of standard cells, power %.3f mW with the macros, leakage %.4f mW, standard cells %.3f mW (corner %s)" \
  $flow_level $stage $cells $cell_area [expr {$level_power * 1e3}] [expr {$level_leakage * 1e3}] [expr {$std_power * 1e3}] [lindex $flow_corners 0]]
foreach class $classes {
  set power [census_power $names($class)]
  incr total_count $count($class)
  set total_area [expr {$total_area + $area($class)}]
  set total_power [expr {$total_power + $power}]
  lappend lines [format "census %-10s %6d hold buffers  %8.1f um2  %7.3f mW  %5.2f%% of the standard cells' power" \
    $class $count($class) $area($class) [expr {$power * 1e3}] [expr {100.0 * $power / $std_power}]]
}
lappend lines [format "census %-10s %6d hold buffers  %8.1f um2  %7.3f mW  %5.2f%% of the standard cells' power" \
  all $total_count $total_area [expr {$total_power * 1e3}] [expr {100.0 * $total_power / $std_power}]]
foreach class $classes {
  if {![llength $skew($class)]} {
    continue
  }
  lappend lines [format "census %-10s %6d endpoints at %s: capture less launch clock %.1f ps (%.1f to %.1f), asked over the capture clock %.1f ps, launch to endpoint %.1f ps" \
    $class [llength $skew($class)] $fast [census_median $skew($class)] [tcl::mathfunc::min {*}$skew($class)] \
    [tcl::mathfunc::max {*}$skew($class)] [census_median $need($class)] [census_median $delay($class)]]
}
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
