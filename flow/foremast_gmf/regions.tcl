# Placement regions

# Keep the flops whose names match one of the patterns inside a box, which
# other cells may share
proc flow_region {name west south east north patterns} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($north * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "regions: no flop for $name"
  }
  puts [format "regions: %d flops in %s, %.1f %.1f to %.1f %.1f um" $members $name $west $south $east $north]
}

# Port-side flops by their pins
# The metadata loader and the dispatch ingress accept a word in the cycle
# that its valid arrives: meta_valid and dsp_valid pass the accept logic
# into the state, count and ready flops in the same cycle, and the port
# budget leaves about 330 ps of the 714 ps for it. The placer pulls these
# flops towards the tile mapper, the gather and the write station, and the
# wire from the south edge alone then takes half of that. Keep each port's
# input register and accept flops in a box over its pins, at least 40 um
# wide and 40 um tall, so that only the stages behind them travel north.
proc port_box {prefix} {
  global block dbu spine_west spine_east
  set pins {}
  foreach term [$block getBTerms] {
    if {[string match ${prefix}* [$term getName]]} {
      lappend pins $term
    }
  }
  set west [expr {[tcl::mathfunc::min {*}[lmap term $pins {[$term getBBox] xMin}]] / double($dbu)}]
  set east [expr {[tcl::mathfunc::max {*}[lmap term $pins {[$term getBBox] xMax}]] / double($dbu)}]
  set grow [expr {max(0.0, (40.0 - ($east - $west)) / 2)}]
  list [expr {max($spine_west, $west - $grow)}] [expr {min($spine_east, $east + $grow)}]
}

# The metadata pins lie just west of the dispatch pins, and the two boxes
# must not overlap: a cell of one region that stands in the other fails the
# placement check. So the metadata box ends where the dispatch box begins,
# and keeps its width by growing west.
lassign [port_box dsp_] dispatch_west dispatch_east
flow_region dispatch_port $dispatch_west $margin $dispatch_east [expr {$margin + 40.0}] \
  [lmap stem {dsp_ready accept_ in_ fifo_count write_pointer header_taken accepted_all} {string cat u_ingress. $stem *}]

lassign [port_box meta_] west east
if {$east > $dispatch_west} {
  set west [expr {max($spine_west, $west - ($east - $dispatch_west))}]
  set east $dispatch_west
}
set loader u_scheduler.u_meta_loader
flow_region meta_port $west $margin $east [expr {$margin + 40.0}] \
  [lmap stem {state word_count index_left load_buffer in_use ready word_} {string cat $loader . $stem *}]

# Write station
# The write station's registers drive the write bus, one flop for each bit
# into all eight partitions. Left free, the placer pulls them south towards
# the ingress, which leaves some bits over 500 um from the north row. Keep
# them on the centre line at mid height, so that every row is within about
# 360 um, and let the ingress side, one load for each bit, take the long
# wire.
set centre [expr {$die_width / 2}]
set middle [expr {$die_height / 2}]
flow_region write_station [expr {$centre - 30.0}] [expr {$middle - 30.0}] \
  [expr {$centre + 30.0}] [expr {$middle + 30.0}] u_write_station.*
