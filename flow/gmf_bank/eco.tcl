# gmf_bank hold repair on the routed layout

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/route.tcl
source flow/common/eco.tcl

# Time the routed layout with its extracted wires
# The estimates at global route read hold up to 8 ps better than the
# extracted wires, so the last hold repair is made here.
flow_eco_read_extracted 5_3_route $flow_dir/5_4_eco_before.spef

# Free the rows, take out the hold buffers that the extracted layout does
# not need, and repair hold at both corners
# The margin is 7 ps, since rerouting takes about 1 ps back and the top's
# flat timing needs 6 ps in hand; the trim leaves each path that much and
# 2 ps more for the wire that joins the buffer's two nets. Cells that stand
# keep their places, so that only the new buffers move.
set standing [flow_eco_open_rows]
set masters [dict create]
foreach inst $standing {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
flow_trim_hold_buffers 7 2

# Mend what the trim broke
# A hold buffer can also be the repeater of a long net: in a trial of the
# four-set partition at 130.032 um (run n4w-bank-1), taking one out of a
# check bit's write data left an X1 inverter driving four SRAMs over 345 um,
# at 1,189 ps of slew and -158.5 ps. Slew, capacitance and setup are
# repaired only when the trim has left such a miss, and cells that the
# repair resized are legalised with the new ones.
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -violators}
if {[sta::worst_slack_cmd max] < 0 || [regexp {VIOLATED} $electrical]} {
  puts "eco: setup or slew missed after the trim, repairing"
  repair_design
  repair_timing -setup -skip_pin_swap
}
set standing [lmap inst $standing {
  if {[catch {$inst getName} name]} {
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    continue
  }
  set inst
}]
flow_hook_repair_hold 7

# Hold more at the SRAM inputs of the four-set partition
# Sign-off's extraction reads the four-set partition's SRAM clock tree up
# to 11 ps later at FF than the flow's does, so an SRAM write data pin that
# the flow held at +12.6 ps missed by 1.4 ps in sign-off (run
# n4-bank-signoff-1). Its SRAM clock pins take 12 ps more hold uncertainty
# than the repair's margin for one more round of hold repair. A pin's
# uncertainty stands over the clock's, which the repair raises by its
# margin.
set sram_hold_extra [dict get {gmf_bank 0 gmf_bank_n4 12} $flow_level]
if {$sram_hold_extra} {
  set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  set_clock_uncertainty -hold [expr {$flow_hold_uncertainty + 7 + $sram_hold_extra}] $sram_clocks
  flow_hook_repair_hold 7
  unset_clock_uncertainty -hold $sram_clocks
}
flow_eco_close_rows $standing

# Route the new and changed nets
flow_eco_route M6 $::flow_pin_access

# Count what the router left
flow_eco_write [flow_route_violations $flow_reports/5_4_eco_drc.rpt]
