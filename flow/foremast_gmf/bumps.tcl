# Bump array

# The bumps form a 30 um grid centred on the die. Column c carries VDD when
# c is even and VSS when it is odd, so every bump lands on M9 straps of its
# own supply. The grid is derived from the die, so it follows any change of
# outline.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
puts [format "bumps: %d columns by %d rows from %.3f %.3f um" $bump_columns $bump_rows $bump_x0 $bump_y0]

# Write the bumps and their feed points
# Each bump feeds the drop analysis at up to nine points: on every M9 strap
# of its supply under the pad, at the bump's height and 5 um either side,
# where the strap reaches. The straps are read from the grid as built, so a
# point always lies on metal of its net. The points go to a CSV file (net,
# layer, x, y) and to a TOML table in the form that the sign-off
# configuration takes under [power].
proc flow_write_bumps {file} {
  global block dbu bump_columns bump_rows bump_x0 bump_y0 bump_pitch bump_pad
  set straps {VDD {} VSS {}}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        dict lappend straps $net [list \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }

  set points {VDD {} VSS {}}
  set bumps 0
  set channel [open $file w]
  puts $channel "net,layer,x,y"
  for {set column 0} {$column < $bump_columns} {incr column} {
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    for {set row 0} {$row < $bump_rows} {incr row} {
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      set fed 0
      foreach strap [dict get $straps $net] {
        lassign $strap strap_x bottom top
        if {abs($strap_x - $x) > $bump_pad / 2} {
          continue
        }
        foreach dy {-5 0 5} {
          set point_y [expr {$y + $dy}]
          if {$point_y < $bottom || $point_y > $top} {
            continue
          }
          set point [format {%.3f,%.3f} $strap_x $point_y]
          puts $channel "$net,M9,$point"
          dict lappend points $net "\[\"M9\", [string map {, {, }} $point]\]"
          incr fed
        }
      }
      if {$fed == 0} {
        error "bumps: the $net bump at [format {%.3f %.3f} $x $y] um meets no M9 strap"
      }
      incr bumps
    }
  }
  close $channel

  set channel [open [file rootname $file].toml w]
  foreach net {VDD VSS} {
    puts $channel "sources.$net = \[[join [dict get $points $net] {, }]\]"
  }
  close $channel
  puts "bumps: $bumps bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points written to $file"
}
