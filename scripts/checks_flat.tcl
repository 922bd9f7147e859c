# Flat reading of both levels

# Read the cells of one corner, link the top with its partition copies as
# their netlists, and read the parasitics of the top and of each partition
# copy. Return the partition instances.
proc checks_read_flat {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
  }

  # Link the top with the partitions as netlists
  # The top and the partition master are the modules that the two netlists
  # define, and the copies are the instances g_bank[k].u_bank of that master.
  set top [checks_netlist_top $::env(CHECKS_TOP_NETLIST)]
  set master [checks_netlist_top $::env(CHECKS_BANK_NETLIST)]
  read_verilog $::env(CHECKS_BANK_NETLIST)
  read_verilog $::env(CHECKS_TOP_NETLIST)
  link_design $top
  set banks [checks_partition_copies $master]
  foreach bank $banks {
    if {![get_property $bank is_hierarchical]} {
      error "[get_full_name $bank] is not linked to its netlist"
    }
  }
  puts "flat: linked [llength [get_cells -hierarchical *]] instances"

  # Read the parasitics of the top and of each partition copy
  # Each file must annotate some drivers, which a wrong path would not.
  set unannotated [checks_unannotated]
  read_spef $::env(CHECKS_TOP_SPEF)
  set unannotated [checks_annotated $unannotated "the top"]
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(CHECKS_BANK_SPEF)
    set unannotated [checks_annotated $unannotated [get_full_name $bank]]
  }
  puts "flat: parasitics read for the top ($::env(CHECKS_TOP_PARASITICS)) and [llength $banks] partitions\
    ($::env(CHECKS_BANK_PARASITICS)), $unannotated drivers left without"
  return $banks
}

# Return the module of a netlist that no other module of it instantiates
proc checks_netlist_top {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set modules [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $text]
  set modules [lmap {line name} $modules {set name}]
  set roots [lmap name $modules {
    if {[regexp -line "^\\s*$name\\s" $text]} continue
    set name
  }]
  if {[llength $roots] != 1} {
    error "[llength $roots] top modules in $netlist: $roots"
  }
  return [lindex $roots 0]
}

# Find the partition copies and hold them to their master
# The copies are named g_bank[k].u_bank for k from 0 up, so their count is
# the design's bank count, and every instance of the master must be one of
# them.
proc checks_partition_copies {master} {
  set copies [get_cells -quiet {g_bank\[*\].u_bank}]
  set indices {}
  foreach copy $copies {
    if {![regexp {^g_bank\[(\d+)\]\.u_bank$} [get_full_name $copy] -> index]} {
      error "[get_full_name $copy] is no partition copy"
    }
    lappend indices $index
  }
  set indices [lsort -integer $indices]
  set expected {}
  for {set index 0} {$index < [llength $copies]} {incr index} {
    lappend expected $index
  }
  set instances [get_cells -filter "ref_name == $master" *]
  if {![llength $copies] || $indices ne $expected} {
    error "partition copies g_bank\[[join $indices ,]\].u_bank, not numbered from 0"
  }
  if {[llength $instances] != [llength $copies]} {
    error "[llength $instances] instances of $master for [llength $copies] partition copies"
  }
  foreach copy $copies {
    if {[get_property $copy ref_name] ne $master} {
      error "[get_full_name $copy] is a [get_property $copy ref_name], not a $master"
    }
  }
  return $instances
}

# Return the budget table of a partition master in one mode
# The table is named by its design, because the current design of a flat
# session is the top. A procedure of the master's own (MASTER_budget_groups)
# comes first, then the shared one with the master as its second word. The
# shared procedure of one word serves the eight-bank partition alone.
proc checks_budget_groups {master mode} {
  if {[llength [info procs ${master}_budget_groups]]} {
    return [${master}_budget_groups $mode]
  }
  if {[llength [info args gmf_bank_budget_groups]] > 1} {
    return [gmf_bank_budget_groups $mode $master]
  }
  if {$master eq "gmf_bank"} {
    return [gmf_bank_budget_groups $mode]
  }
  error "the budget table has no table for $master"
}

# Count the drivers without parasitics
proc checks_unannotated {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "no count of unannotated drivers"
  }
  return $count
}

# Fail when a parasitics file annotated nothing
proc checks_annotated {before part} {
  set after [checks_unannotated]
  if {$after >= $before} {
    error "the parasitics of $part annotate no driver"
  }
  return $after
}

# Return the largest number of register and macro clock pins on one net,
# which is in the thousands before the clock tree and a few tens after it
proc checks_clock_fanout {} {
  set loads {}
  foreach pin [all_registers -clock_pins] {
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    dict incr loads [get_full_name $net]
  }
  set largest 0
  dict for {net count} $loads {
    set largest [expr {max($largest, $count)}]
  }
  return $largest
}

# Tell whether the clocks have a tree
# Before the tree the root net drives thousands of registers. The tree's
# own leaves drive up to about 65 (a leaf of 65 in one routed top), so the
# bound lies well between the two.
proc checks_tree_built {} {
  expr {[checks_clock_fanout] <= 500}
}

# Open the clock gates that the mode holds open, and see every register clocked
# The shift mode holds each integrated clock gate's test enable (SE) at 1,
# and the timer then passes no clock edge through the gate, which left 31,082
# of 35,422 registers without a clock in the flat shift session of run
# closure-2. A gate whose SE is held at 1 is open, so its SE is held at 0 in
# this session instead: the clock then passes the gate as it does in the
# functional mode, and the gate's enable check, which no held-open gate
# has, is dropped. Then every register's clock pin must see a clock arrival,
# or the session fails, so that no mode is judged on part of
# its registers. Call it after read_sdc and set_propagated_clock.
proc checks_clock_every_register {label} {
  set opened 0
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set test_enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $test_enable] ne "1"} {
      continue
    }
    suppress_msg 1521
    set_case_analysis 0 $test_enable
    unsuppress_msg 1521
    set_false_path -to [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    incr opened
  }
  set registers 0
  set unclocked {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    incr registers
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts "flat: $label $opened clock gates held open by their test enable, [expr {$registers - [llength $unclocked]}]\
    of $registers register clock pins clocked"
  if {$registers == 0 || [llength $unclocked]} {
    puts "flat: FAIL  $label [llength $unclocked] of $registers register clock pins see no clock, such as [lrange $unclocked 0 2]"
    exit 1
  }
}
