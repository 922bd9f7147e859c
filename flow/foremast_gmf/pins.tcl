# Pin placement

# The array and descriptor ports stand on the north edge over the spine,
# with half 1 of the array data in the west half beside the west lane, half
# 0 in the east half beside the east lane, and clk at the centre. The
# dispatch, metadata, register, reset and test ports stand on the south edge,
# with the dispatch port in the middle under the write bus, and each scan
# chain on the side of the partitions or spine that it serves. Pins take M5
# and M7 in turn, west to east, each on a free track of its layer.
suppress_message PPL 70

# List bits of a bus from high to low, or a single port
proc port_bits {name {high ""} {low ""}} {
  if {$high eq ""} {
    return [list $name]
  }
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# List scan chain inputs and outputs side by side, high chain first
proc scan_pins {high low} {
  set pins {}
  for {set chain $high} {$chain >= $low} {incr chain -1} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}

# Number the chains from the ports: four for each partition, then the
# spine's eight clk chains and its reg_clk chain
set chains [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in*}]]
set partition_chains [expr {$chains - 9}]
set east_chains [expr {$partition_chains / 2}]

set north_west [concat \
  [port_bits arr_data 1023 512] \
  [port_bits wsd_data 63 0] wsd_valid wsd_ready]
set north_east [concat \
  arr_credit arr_link_up arr_valid arr_first arr_mask arr_error \
  [port_bits arr_data 511 0]]
set south [concat \
  [scan_pins [expr {$partition_chains - 1}] $east_chains] \
  reg_rst_n reg_clk reg_req reg_ack reg_write \
  [port_bits reg_addr 11 0] [port_bits reg_wdata 31 0] [port_bits reg_rdata 31 0] \
  [scan_pins [expr {$chains - 1}] [expr {$chains - 1}]] \
  meta_valid meta_ready [port_bits meta_data 31 0] \
  dsp_valid dsp_ready [port_bits dsp_addr 11 0] [port_bits dsp_data 511 0] \
  rst_n test_mode scan_en \
  [scan_pins [expr {$chains - 2}] $partition_chains] [scan_pins [expr {$east_chains - 1}] 0]]
set placed [expr {[llength $north_west] + [llength $north_east] + [llength $south] + 1}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: the order holds $placed of [llength [$block getBTerms]] ports"
}
foreach pin [concat $north_west $north_east $south] {
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pins: no port $pin"
  }
}

# Free tracks of each layer
# Tracks under a supply strap, with 0.1 um on each side, are left out.
set track_offset {M5 0.012 M7 0.016}
set track_pitch {M5 0.048 M7 0.064}
proc free_track {layer x} {
  global strap_m5_width strap_m5_spacing strap_m5_pitch strap_m5_offset
  global strap_m7_width strap_m7_spacing strap_m7_pitch strap_m7_offset
  if {$layer eq "M5"} {
    set band [expr {2 * $strap_m5_width + $strap_m5_spacing}]
    set phase [expr {fmod($x - $strap_m5_offset + 0.1, $strap_m5_pitch)}]
    set pitch $strap_m5_pitch
  } else {
    set band [expr {2 * $strap_m7_width + $strap_m7_spacing}]
    set phase [expr {fmod($x - $strap_m7_offset + 0.1, $strap_m7_pitch)}]
    set pitch $strap_m7_pitch
  }
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  expr {$phase > $band + 0.2}
}

# Spread pins west to east between two places on one edge. Pins take M5 and
# M7 in turn, and each layer's pins are spread evenly over the free tracks of
# that layer in the span, at least two tracks apart, so the order holds
# within each layer and the two layers interleave.
proc spread_pins {pins y west east} {
  global track_offset track_pitch
  foreach layer {M5 M7} start {0 1} {
    set offset [dict get $track_offset $layer]
    set pitch [dict get $track_pitch $layer]
    set free {}
    for {set track [expr {int(ceil(($west - $offset) / $pitch))}]} {$offset + $track * $pitch <= $east} {incr track} {
      set x [expr {$offset + $track * $pitch}]
      if {[free_track $layer $x]} {
        lappend free $x
      }
    }
    set layer_pins {}
    for {set index $start} {$index < [llength $pins]} {incr index 2} {
      lappend layer_pins [lindex $pins $index]
    }
    set count [llength $layer_pins]
    if {[llength $free] < 2 * $count} {
      error "pins: $count pins need [expr {2 * $count}] free $layer tracks between [format %.3f $west] and [format %.3f $east] um, which has [llength $free]"
    }
    set share [expr {double([llength $free]) / $count}]
    set index 0
    foreach pin $layer_pins {
      set x [lindex $free [expr {int(($index + 0.5) * $share)}]]
      place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
      incr index
    }
  }
}

set centre [expr {$die_width / 2}]
set clock_gap 1.0
spread_pins $north_west $die_height $spine_west [expr {$centre - $clock_gap}]
spread_pins $north_east $die_height [expr {$centre + $clock_gap}] $spine_east
spread_pins $south 0 $spine_west $spine_east

# Put clk on the M7 track nearest the centre that no strap covers
set clock_track [expr {round(($centre - 0.016) / 0.064)}]
while {![free_track M7 [expr {0.016 + $clock_track * 0.064}]]} {
  incr clock_track
}
set clock_x [expr {0.016 + $clock_track * 0.064}]
place_pin -pin_name clk -layer M7 -location [list $clock_x $die_height] -force_to_die_boundary
puts [format "pins: %d north, %d south, clk at %.3f um" \
  [expr {[llength $north_west] + [llength $north_east] + 1}] [llength $south] $clock_x]
