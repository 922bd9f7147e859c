# Spine scan chains by place

# The partitions bring their own chains to the lowest ports, four each (0 to
# 31 at eight banks, 0 to 15 at four). The spine's clk flops form the next
# eight chains and its reg_clk flops the last, so that no chain crosses a
# clock domain. Every chain starts and ends on the south edge,
# where its ports are: the clk flops are cut into eight strips of equal
# count from west to east, and each strip is walked north along its west
# half and back south along its east half. Each half is taken one clock
# gating domain at a time, the domains in order of their mean height, so
# that few hops join flops on different branches of the tree: on the routed
# top of release 1.0.1 (run rel9), 3,615 of its 3,672 hops between gating
# domains needed hold buffers, against 16 of 7,205 hops on one leaf. The
# chains invert at every flop, since SDFH has only QN.

# Name the clock port that reaches a flop, through clock gates and buffers
proc spine_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getMTerm] [$term getNet]
      }
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 2} {
      set net [lindex $inputs 1]
    } else {
      break
    }
  }
  error "scan chains: no clock port reaches [$inst getName]"
}

# Join one chain in the given order, from its scan input to its scan output
proc spine_stitch_chain {block chain order} {
  # Keep a synchroniser's first stage off the end of the chain
  set last [lindex $order end]
  if {[string match *first_stage* [[lindex $last 0] getName]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set source [$port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_chain$chain"]
    $port connect $source
  }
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
      set source [odb::dbNet_create $block "scan_out_chain${chain}_[$inst getName]"]
      $output connect $source
    }
  }

  # Drive the scan output from the last flop, in place of the RTL's tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    flow_remove_unread $old
  }
  $port connect $source
  puts "scan chains: chain $chain has [llength $order] flops"
}

proc flow_stitch_spine {} {
  set block [ord::get_db_block]

  # Collect the spine's scan flops with their places and clocks
  set domains {clk {} reg_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [spine_clock_port $inst]
    if {![dict exists $domains $port]} {
      error "scan chains: [$inst getName] is clocked from $port"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 1 [dict get $domains clk]]

  # Number the spine's chains from the scan ports
  set chains 0
  foreach term [$block getBTerms] {
    if {[string match {scan_in*} [$term getName]]} {
      incr chains
    }
  }
  set reg_chain [expr {$chains - 1}]
  set count [llength $flops]
  puts "scan chains: $count clk flops, [llength [dict get $domains reg_clk]] reg_clk flops"

  # Cut the clk flops into strips, the highest clk chain in the west
  set strips 8
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$count * $strip / $strips}]
    set last [expr {$count * ($strip + 1) / $strips - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set north [spine_by_domain [lrange $members 0 [expr {$middle - 1}]] 0]
    set south [spine_by_domain [lrange $members $middle end] 1]
    spine_stitch_chain $block [expr {$reg_chain - 1 - $strip}] [concat $north $south]
  }

  # The reg_clk flops sit together in the south cluster: walk them by rows
  spine_stitch_chain $block $reg_chain [spine_by_domain [dict get $domains reg_clk] 0]
}

# Order flops by gating domain, the domains by their mean height, and the
# flops of a domain by height: northwards, or southwards if asked
proc spine_by_domain {flops southward} {
  set direction [expr {$southward ? "-decreasing" : "-increasing"}]
  set order {}
  foreach members [flow_domains_in_order $flops 2 $direction] {
    lappend order {*}[lsort -integer $direction -index 2 $members]
  }
  return $order
}
