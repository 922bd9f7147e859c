# gmf_bank power grid

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/gmf_bank/straps.tcl
flow_read_stage 2_floorplan

# Join every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Set the M5 straps out from the east data column
# The SRAM columns are placed from the east edge inwards, so with the
# straps counted from the west edge a narrower outline slid every channel
# against them. At 138.672 um (run narrow-3, rebuilt as run n3-ir) the
# ground strap at the east end of the second channel fell 0.2 um past the
# end of the channel's rows and lost its 311 via stacks to the rails, so
# that channel's cells, which drew 2.03 mW against 1.63 mW at 139.536 um,
# reached ground through three straps instead of four, and the drop at its
# clock buffer read 0.515% against the 0.5% share. Measured from the
# column, each channel keeps four of each.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east_column ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set x [lindex [$inst getLocation] 0]
    if {$east_column eq "" || $x > $east_column} {
      set east_column $x
    }
  }
}
if {$east_column eq ""} {
  error "pdn: no SRAM placed to set the straps out from"
}
set core_x [[$block getCoreArea] xMin]
set strap_m5_offset [format %.3f [expr {fmod(double($east_column - $core_x) / $dbu - $strap_m5_lead, $strap_m5_pitch)}]]
puts [format "pdn: M5 straps set out from the east data column at %.3f um, offset %s um" \
  [expr {double($east_column) / $dbu}] $strap_m5_offset]

# Cell grid
# Rails on M1 and M2 follow the rows, M5 straps cross them, and M6 straps
# carry the partition's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAMs' supply pins are M4 bars across each macro, and the M5 straps
# that pass over them drop onto every bar they cross.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Clear the SRAM pin edges of strap vias
# An M5 strap that runs along an SRAM's pin edge drops vias whose M4 pads end
# 36 nm from the wires at the pins, where the deck asks 40 nm end to end and
# the router sees no fault. Vias with an M4 pad within one M4 pitch of the
# signal pins are removed, and every bar keeps its vias to the other straps.
set clearance [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set edge {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$term getBBox]
    if {$edge eq {}} {
      set edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $edge x0 y0 x1 y1
      set edge [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  lassign $edge x0 y0 x1 y1
  dict set pin_edges [$inst getName] [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
    [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}

set removed {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
        continue
      }
      lassign [$sbox getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        dict for {name edge} $pin_edges {
          lassign $edge x0 y0 x1 y1
          if {$via_x + [$box xMin] < $x1 && $via_x + [$box xMax] > $x0 &&
              $via_y + [$box yMin] < $y1 && $via_y + [$box yMax] > $y0} {
            dict set removed $sbox $name
          }
        }
      }
    }
  }
}
dict for {sbox name} $removed {
  odb::dbSBox_destroy $sbox
}
foreach name [lsort -dictionary [dict keys $pin_edges]] {
  set count [llength [lsearch -all -exact [dict values $removed] $name]]
  puts "pdn: $name loses $count strap vias at its pin edge"
}

# Check that every supply pin is reached
check_power_grid -net VDD
check_power_grid -net VSS

flow_report 3_pdn
write_db $flow_dir/3_pdn.odb
write_def $flow_dir/3_pdn.def
