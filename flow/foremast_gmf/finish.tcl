# foremast_gmf finish

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/foremast_gmf/references.tcl
source flow/common/route.tcl
source scripts/clock_insertion.tcl
source flow/foremast_gmf/insertion.tcl
source flow/common/finish.tcl
source flow/common/spares.tcl

# Report the insertion delay at each corner
set late_pins 0
foreach corner $flow_corners {
  incr late_pins [top_insertion_report $finish_to $corner]
}
report_clock_skew
flow_report $finish_to
if {$late_pins} {
  error "finish: $late_pins clock pins over their insertion limit"
}

# Report the spare cells
flow_report_spares
