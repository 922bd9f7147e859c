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
flow_trim_hold_buffers 7 2
set standing [lmap inst $standing {
  if {[catch {$inst getName}]} {
    continue
  }
  set inst
}]
flow_hook_repair_hold 7
flow_eco_close_rows $standing

# Route the new and changed nets
flow_eco_route M6 $::flow_pin_access

# Count what the router left
flow_eco_write [flow_route_violations $flow_reports/5_4_eco_drc.rpt]
