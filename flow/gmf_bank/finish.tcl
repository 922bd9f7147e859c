# gmf_bank finish

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/route.tcl
source scripts/clock_insertion.tcl
source flow/common/finish.tcl
source flow/common/spares.tcl
source constraints/gmf_bank_budgets.tcl

# Report the insertion delay at SS
set insertion_budget [lindex [gmf_bank_insertion_split $flow_level] 0]
set late_pins [clock_insertion_report clk $insertion_budget $flow_reports/${finish_to}_insertion.rpt SS]
flow_report $finish_to
if {$late_pins} {
  error "finish: $late_pins clock pins over the $insertion_budget ps insertion budget"
}

# Report the spare cells
if {$finish_from eq "5_5_spares"} {
  flow_report_spares
}
