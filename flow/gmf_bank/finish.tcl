# gmf_bank finish

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/route.tcl
source scripts/clock_insertion.tcl
source flow/common/finish.tcl
source flow/common/spares.tcl

# Report the insertion delay at SS
set late_pins [clock_insertion_report clk 250 $flow_reports/${finish_to}_insertion.rpt SS]
flow_report $finish_to
if {$late_pins} {
  error "finish: $late_pins clock pins over the 250 ps insertion budget"
}

# Report the spare cells
if {$finish_from eq "5_5_spares"} {
  flow_report_spares
}
