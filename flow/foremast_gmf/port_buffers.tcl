# Port buffers

# Give every port that meets logic or a partition pin a buffer of its own
# beside its pin, so that no port drives or loads the logic behind it
# directly and the long wire lies on the buffer's far side, where repairs
# can buffer it. The port's own net is kept as it is, so that repairs leave
# it alone. Returns the number of buffers put in.
proc top_buffer_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set added 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    set name [$term getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk reg_clk}} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }

    # Put the buffer inside the core, next to the pin
    set box [$term getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - $dbu)}]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    regsub -all {[^A-Za-z0-9]} $name _ stem
    $net setDoNotTouch 0
    if {[$term getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects [get_ports $name]] \
        -location $location -buffer_name port_$stem -net_name port_$stem
    } else {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_ports $name] \
        -location $location -buffer_name port_$stem -net_name port_$stem
    }
    [$term getNet] setDoNotTouch 1
    incr added
  }
  return $added
}
