# Partition port budgets delivered by the top

# Flat timing of one mode at one corner. For each port group of every
# partition copy, the budget that the top delivers is measured against the
# mean clock arrival at that copy's registers: an input's data arrival, and
# an output's required time read from the path's slack, both less the mean.
# Each figure is held to the partition's own budget from
# constraints/gmf_bank_budgets.tcl (or CHECKS_BUDGETS), which the
# partition's flow met.
set corner $::env(CHECKS_CORNER)
set mode $::env(CHECKS_MODE)
set report $::env(CHECKS_REPORT)
set label "$mode $corner"
sta::set_thread_count 4
source scripts/checks_flat.tcl
set budget_table constraints/gmf_bank_budgets.tcl
if {[info exists ::env(CHECKS_BUDGETS)]} {
  set budget_table $::env(CHECKS_BUDGETS)
}
source $budget_table
suppress_msg 1212
puts "budgets: $label"

# Read both levels and time the mode with the tree
set banks [checks_read_flat $corner]
set master [get_property [lindex $banks 0] ref_name]
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)
set_propagated_clock [all_clocks]
checks_clock_every_register $label
sta::worst_slack_cmd max

# Find the mean clock arrivals at each partition copy's registers
# A budget counts from its reference pin's early arrival on the early side
# of a check and from its late arrival on the late side, so both means are
# kept.
set bank_means {}
set bank_names [lmap bank $banks {get_full_name $bank}]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set slash [string first / $name]
  if {$slash < 0} {
    continue
  }
  set owner [string range $name 0 [expr {$slash - 1}]]
  if {$owner ni $bank_names} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  # A register that no clock reaches in this mode reads an infinite arrival
  if {![string is double -strict $early] || ![string is double -strict $late] || \
      abs($early) > 1e20 || abs($late) > 1e20} {
    continue
  }
  dict lappend bank_means $owner [list $early $late]
}
proc bank_mean_arrival {bank side} {
  global bank_means
  set name [get_full_name $bank]
  if {![dict exists $bank_means $name]} {
    error "budgets: no clocked register in $name"
  }
  set index [expr {$side eq "early" ? 0 : 1}]
  set times [lmap pair [dict get $bank_means $name] {lindex $pair $index}]
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
}

# Return the smaller or larger of two figures, either of which may be empty
proc pick {side a b} {
  if {![string is double -strict $a]} {
    return $b
  }
  if {![string is double -strict $b]} {
    return $a
  }
  return [expr {$side eq "min" ? min($a, $b) : max($a, $b)}]
}

# Find the leaf pins that stand for a partition pin
# An input is read at its loads inside the copy, whose port wire is a few
# microns long, and an output at its driver inside the copy.
proc port_leaf_pins {bank port} {
  set inside [get_full_name $bank]/
  set direction [get_property $port direction]
  set leaves {}
  set connected [$port connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[get_property $pin is_hierarchical] || [string first $inside [get_full_name $pin]] != 0} {
      continue
    }
    if {$direction eq "input" && [get_property $pin direction] eq "input"} {
      lappend leaves $pin
    } elseif {$direction eq "output" && [get_property $pin direction] eq "output"} {
      lappend leaves $pin
    }
  }
  $connected finish
  return $leaves
}

# Measure one partition pin against the mean
# An input gives its data arrival. An output gives the outside delay that
# its path asks for: the period less its required time for setup, and its
# required time for hold with the sign turned, as set_output_delay takes it.
proc pin_budget {bank port side early late period} {
  set direction [get_property $port direction]
  set values {}
  foreach pin [port_leaf_pins $bank $port] {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      set slack [get_property $pin slack_${side}_$edge]
      if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      # An input's late arrival counts from the late mean, and an output's
      # setup requirement from the early one, as in the partition's checks.
      if {$direction eq "input"} {
        lappend values [expr {$arrival - ($side eq "max" ? $late : $early)}]
      } elseif {$side eq "max"} {
        lappend values [expr {$period + $early - $arrival - $slack}]
      } else {
        lappend values [expr {$late - ($arrival - $slack)}]
      }
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Take the partition's budget table
if {[catch {checks_budget_groups $master $mode} budget_groups]} {
  puts "budgets: FAIL  $label $budget_table: $budget_groups"
  exit 1
}

# Measure every group of every copy
set period [get_property [get_clocks clk] period]
set hold_uncertainty 8.0
set setup_uncertainty 20.0
set channel [open $report w]
puts $channel "$label: delivered budget per copy and port group (ps from the copy's mean register clock arrival)"
puts $channel [format "%-22s %-13s %9s %9s %9s %9s %8s %8s" copy group min budget max budget early late]
set failed 0
set measured 0
foreach bank $banks {
  set early [bank_mean_arrival $bank early]
  set late [bank_mean_arrival $bank late]
  dict for {group entry} $budget_groups {
    lassign $entry direction patterns budget_min budget_max
    set delivered_min ""
    set delivered_max ""
    foreach pattern $patterns {
      foreach port [get_pins [get_full_name $bank]/$pattern] {
        set delivered_min [pick min $delivered_min [pin_budget $bank $port min $early $late $period]]
        set delivered_max [pick max $delivered_max [pin_budget $bank $port max $early $late $period]]
      }
    }
    incr measured
    set verdict ok
    # An input must arrive within its budget. The partition's own checks hold
    # an output to its budget and to the partition's clock uncertainty, 8 ps
    # for hold and 20 ps for setup, which the top's figure holds a second
    # time, so an output is given that uncertainty.
    set credit_min 0
    set credit_max 0
    if {$direction eq "output"} {
      set credit_min $hold_uncertainty
      set credit_max $setup_uncertainty
    }
    set good [expr {[string is double -strict $delivered_min] && [string is double -strict $delivered_max] && \
      $delivered_min >= $budget_min - $credit_min && $delivered_max <= $budget_max + $credit_max}]
    if {!$good} {
      set verdict FAIL
      incr failed
    }
    set text_min [expr {[string is double -strict $delivered_min] ? [format %.1f $delivered_min] : "none"}]
    set text_max [expr {[string is double -strict $delivered_max] ? [format %.1f $delivered_max] : "none"}]
    puts $channel [format "%-22s %-13s %9s %9s %9s %9s %8.1f %8.1f %s" [get_full_name $bank] $group $text_min $budget_min \
      $text_max $budget_max $early $late $verdict]
    puts [format "budgets: %s %s %s min %s (budget %s) max %s (budget %s) %s" $label [get_full_name $bank] $group \
      $text_min $budget_min $text_max $budget_max $verdict]
  }
}
close $channel
puts "budgets: table in $report"

# Judge
if {$measured == 0} {
  puts "budgets: FAIL  $label no port group measured"
  exit 1
}
if {$failed > 0} {
  puts "budgets: FAIL  $label $failed of $measured groups outside the partition's budgets"
  exit 1
}
puts "budgets: pass  $label all $measured groups inside the partition's budgets"
