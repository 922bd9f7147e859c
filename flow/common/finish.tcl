# Shared finish

# Read the repaired layout
# FLOW_FINISH_FROM and FLOW_FINISH_TO name the stages, by default the spare
# cells' stage and the final layout.
set finish_from 5_5_spares
set finish_to 6_final
if {[info exists ::env(FLOW_FINISH_FROM)] && $::env(FLOW_FINISH_FROM) ne ""} {
  set finish_from $::env(FLOW_FINISH_FROM)
  set finish_to $::env(FLOW_FINISH_TO)
}
set ::clock_tree_built 1
flow_read_stage $finish_from
set_propagated_clock [all_clocks]

# Check the rows
# The rows were filled ahead of detailed routing, so any gap left here is
# taken by plain fillers, which have no metal that could meet a wire.
filler_placement [flow_masters {^FILLER(xp5)?_ASAP7_75t_}]
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $flow_dir/$finish_to.odb
write_def $flow_dir/$finish_to.def
write_verilog -remove_cells [flow_masters {^(TAPCELL|DECAP|FILLER)}] $flow_dir/$finish_to.v

# Time the extracted layout at each corner
# The port budgets are read again against the extracted clock arrivals.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$finish_to.spef
read_spef $flow_dir/$finish_to.spef
read_sdc $::env(FLOW_SDC)
foreach corner $flow_corners {
  puts [format "$finish_to %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
