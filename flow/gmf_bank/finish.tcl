# gmf_bank finish

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/route.tcl
source scripts/clock_insertion.tcl
source flow/common/finish.tcl

# Report the insertion delay at SS
set late_pins [clock_insertion_report clk 250 $flow_reports/6_final_insertion.rpt SS]
flow_report 6_final
if {$late_pins} {
  error "finish: $late_pins clock pins over the 250 ps insertion budget"
}
