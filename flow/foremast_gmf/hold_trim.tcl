# Hold buffers that the routed layout does not need

# The tree and global-route stages repair hold on estimated wires and
# clock arrivals, with margins for the extraction to come. On the routed
# and extracted layout some port input paths then keep far more hold at FF
# than asked, and each hold buffer on them costs about twice its fast-corner
# delay in setup at SS. This takes such buffers out again, one at a time
# from the endpoint back, on each path from the given ports whose setup
# slack is below setup_target, until that path's setup reaches the target.
# A buffer comes out only if the worst hold slack through its output, less
# its own delay and a 2 ps allowance for the joined wire, stays at
# hold_keep or more; the timer reads that slack again after each removal,
# so a buffer ahead of a fork answers for every endpoint behind it. The
# port nets are kept. Returns the number of buffers taken out.
proc top_trim_hold_buffers {ports setup_target hold_keep} {
  set taken 0
  set ends [find_timing_paths -path_delay max -from $ports -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_target]
  # Name each path's endpoint and hold buffers before any is taken out
  set paths {}
  foreach end $ends {
    set pins [[$end path] pins]
    set names {}
    foreach pin [lrange $pins 1 end] {
      set name [get_full_name [$pin instance]]
      if {[get_property $pin direction] eq "output" && [regexp {^hold[0-9]+$} $name]} {
        lappend names $name
      }
    }
    lappend paths [get_full_name [lindex $pins 0]] $names
  }
  foreach {endpoint names} $paths {
    foreach name $names {
      if {[get_property [get_pins $endpoint] slack_max] >= $setup_target} {
        break
      }
      set cell [get_cells -quiet $name]
      if {![llength $cell]} {
        continue
      }
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $input] != 1 || [llength $output] != 1
          || [llength [get_ports -quiet -of_objects [get_nets -of_objects $input]]]} {
        continue
      }
      set delay 0.0
      foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
      }
      if {[get_property $output slack_min] - $delay - 2.0 < $hold_keep} {
        continue
      }
      # remove_buffers with no instance takes every buffer out, so it is
      # called with one name that resolved above
      remove_buffers $name
      if {[llength [get_cells -quiet $name]]} {
        error "hold trim: $name was not taken out"
      }
      incr taken
    }
  }
  return $taken
}
