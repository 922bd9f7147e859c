# Scan chains by place

# Stitch the scan flops into one chain for each scan_in port. The flops are
# cut into bands of equal count by height. Within a band the flops are
# taken one clock gating domain at a time, the domains from west to east,
# and each domain is walked in short columns, up one and down the next, so
# that every hop is short. The chains invert at every flop, since SDFH has
# only QN.
#
# A hop between two gating domains joins flops whose clocks come down
# different branches of the tree. On the routed partition of release 1.0.1
# (run rel9), 254 of its 311 such hops needed hold buffers (26 ps median
# between capture and launch clock at FF), against 76 of 362 hops between
# leaves of one domain and none of 2,120 hops on one leaf. Taking the
# domains one at a time leaves at most one such hop for each domain in a
# band.
proc flow_scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [flow_net_driver $net]
    if {$driver eq ""} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set input $term
        break
      }
    }
    if {$input eq ""} {
      return free
    }
    set net [$input getNet]
  }
  return free
}

# The cell that drives a net, or nothing for a port or an undriven net
proc flow_net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Group flops {inst x y} by gating domain, and give the groups in order of
# the mean of one coordinate (index 1 for x, 2 for y)
proc flow_domains_in_order {flops index {direction -increasing}} {
  set groups {}
  foreach item $flops {
    dict lappend groups [flow_scan_domain [lindex $item 0]] $item
  }
  set ranked {}
  dict for {domain members} $groups {
    set sum 0
    foreach item $members {
      incr sum [lindex $item $index]
    }
    lappend ranked [list $domain [expr {double($sum) / [llength $members]}]]
  }
  lmap entry [lsort -real $direction -index 1 $ranked] {
    dict get $groups [lindex $entry 0]
  }
}

proc flow_scan_stitch {in_prefix out_prefix} {
  set block [ord::get_db_block]
  set inputs [lsort -dictionary [lmap term [$block getBTerms] {
    set name [$term getName]
    if {![string match "${in_prefix}\\\[*\\\]" $name]} continue
    set name
  }]]
  set chains [llength $inputs]
  if {$chains == 0} {
    error "scan stitch: no $in_prefix ports"
  }

  # Collect the scan flops with their places
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  puts "scan stitch: $count flops in $chains chains"

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$count * $chain / $chains}]
    set last [expr {$count * ($chain + 1) / $chains - 1}]
    # Split the band by gating domain, domains in order of their mean x
    set domains [flow_domains_in_order [lrange $flops $first $last] 1]

    # Walk each domain in columns of about the square root of its count
    set order {}
    foreach members $domains {
      set band [lsort -integer -index 1 $members]
      set column_size [expr {max(1, int(sqrt([llength $band])))}]
      set upward 1
      for {set start 0} {$start < [llength $band]} {incr start $column_size} {
        set column [lsort -integer -index 2 [lrange $band $start [expr {$start + $column_size - 1}]]]
        if {!$upward} {
          set column [lreverse $column]
        }
        lappend order {*}$column
        set upward [expr {!$upward}]
      }
    }

    # Join each scan input to the output before it
    set source [[$block findBTerm "${in_prefix}\[$chain\]"] getNet]
    foreach item $order {
      set inst [lindex $item 0]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $source
      set output [$inst findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "${out_prefix}_chain${chain}_[$inst getName]"]
        $output connect $source
      }
    }

    # Drive the scan output from the last flop, in place of the RTL's tie
    set port [$block findBTerm "${out_prefix}\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} {
      flow_remove_unread $old
    }
    $port connect $source
    puts "scan stitch: chain $chain has [llength $order] flops in [llength $domains] gating domains"
  }
}

# Remove a net that nothing reads, with the cells that only drove it
proc flow_remove_unread {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set readers 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers [$term getInst]
      } else {
        incr readers
      }
    }
    if {$readers} {
      continue
    }
    foreach inst $drivers {
      foreach term [$inst getITerms] {
        set input [$term getNet]
        if {$input ne "NULL" && [$term isInputSignal]} {
          lappend pending $input
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
