# Pin placement

# Every pin lies on the west edge, which faces the spine in all eight
# placements, on M4 and M6 in turn. The order is fixed from north to south:
# the request and the response, whose stations lie north of the far rows,
# take the north half, the clock sits at the middle, and the write traffic,
# which comes up from the south cluster, takes the south half with the reset
# and the scan ports after it.
set block [ord::get_db_block]
suppress_message PPL 70

# List a bus from its top bit down, or a single port
proc bus_pins {block name} {
  set bits {}
  foreach term [$block getBTerms] {
    set port [$term getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[string match "${name}\\\[*\\\]" $port]} {
      lappend bits [list [string range $port [string length $name]+1 end-1] $port]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

set north {}
foreach name {req_rd_valid req_rd_row rsp_corrected rsp_uncorrectable rsp_data} {
  lappend north {*}[bus_pins $block $name]
}
set south {}
foreach name {rsp_wr_done rsp_wr_wait req_wr_valid req_wr_inject req_wr_row req_wr_data rst scan_en scan_in scan_out} {
  lappend south {*}[bus_pins $block $name]
}
set placed [expr {[llength $north] + [llength $south] + 1}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: the order holds $placed of [llength [$block getBTerms]] ports"
}

# Free tracks of each layer
# M6 tracks under a supply strap, with 0.25 um on each side, are left out.
# Pins 0.15 um from the wide straps had no access point for the router.
set track_offset {M4 0.012 M6 0.016}
set track_pitch {M4 0.048 M6 0.064}
set strap_band [expr {2 * $strap_m6_width + $strap_m6_spacing}]
proc free_track {layer y} {
  global strap_m6_offset strap_m6_pitch strap_band
  if {$layer ne "M6"} {
    return 1
  }
  set phase [expr {fmod($y - $strap_m6_offset + 0.25, $strap_m6_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $strap_m6_pitch}]
  }
  expr {$phase > $strap_band + 0.5}
}

# Spread one half between two heights, north first. Each pin takes the free
# track of its layer nearest its share of the span, below the pin before it,
# so the order holds across both layers.
proc spread_pins {pins layer_start top bottom} {
  global track_offset track_pitch
  set used {}
  set count [llength $pins]
  set step [expr {($top - $bottom) / $count}]
  set layer_index $layer_start
  set index 0
  set last [expr {$top + 0.1}]
  foreach pin $pins {
    set layer [lindex {M4 M6} [expr {$layer_index % 2}]]
    set offset [dict get $track_offset $layer]
    set pitch [dict get $track_pitch $layer]
    set wanted [expr {min($top - ($index + 0.5) * $step, $last - 0.04)}]
    set track [expr {int(floor(($wanted - $offset) / $pitch))}]
    while {[dict exists $used $layer,$track] || ![free_track $layer [expr {$offset + $track * $pitch}]]} {
      incr track -1
    }
    set y [expr {$offset + $track * $pitch}]
    if {$y < $bottom} {
      error "pins: $pin falls below [format %.3f $bottom] um"
    }

    # Keep one free track between pins of a layer
    foreach near {-1 0 1} {
      dict set used $layer,[expr {$track + $near}] 1
    }
    place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
    set last $y
    incr layer_index
    incr index
  }
}

set middle [expr {$die_height / 2}]
set clock_gap 1.0
set end_gap 0.5
spread_pins $north 0 [expr {$die_height - $end_gap}] [expr {$middle + $clock_gap}]
spread_pins $south 1 [expr {$middle - $clock_gap}] $end_gap

# Put the clock on the M6 track nearest the middle that no strap covers
set clock_track [expr {round(($middle - 0.016) / 0.064)}]
while {![free_track M6 [expr {0.016 + $clock_track * 0.064}]]} {
  incr clock_track
}
place_pin -pin_name clk -layer M6 -location [list 0 [expr {0.016 + $clock_track * 0.064}]] -force_to_die_boundary
puts "pins: [llength $north] north, [llength $south] south, clk at [format %.3f [expr {0.016 + $clock_track * 0.064}]] um"
