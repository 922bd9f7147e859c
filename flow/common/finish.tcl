# Shared finish

# Read the repaired layout
set ::clock_tree_built 1
flow_read_stage 5_4_eco
set_propagated_clock [all_clocks]

# Check the rows
# The rows were filled ahead of detailed routing, so any gap left here is
# taken by plain fillers, which have no metal that could meet a wire.
filler_placement [flow_masters {^FILLER(xp5)?_ASAP7_75t_}]
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [flow_masters {^(TAPCELL|DECAP|FILLER)}] $flow_dir/6_final.v

# Time the extracted layout at each corner
# The port budgets are read again against the extracted clock arrivals.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
read_sdc $::env(FLOW_SDC)
foreach corner $flow_corners {
  puts [format "6_final %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
