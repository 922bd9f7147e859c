# Router settings beyond OpenROAD's Tcl
#
# The stage scripts call these procedures at the points named below, so
# that the scripts themselves keep to OpenROAD's commands. Another router
# gives its own versions of the same procedures, or empty ones.

# Stop the crosstalk cures (top, from the clock tree on)
# The router's repairs buffer nets into and over hardened blocks for sharper
# edges against switching neighbours, which no limit of the project asks
# for. At the top's global route that took 14,551 buffers (RSZ-9972), and
# the detailed route then left 1,372 violations along the partitions' pin
# edges against 699 without them. With the cures off the same repair added
# 21 buffers.
# The setting is kept in the database, so later stages keep it too.
proc flow_hook_noise_cures_off {} {
  set_signoff_parts -noise_cures 0
}

# Let repair spend area for time (top placement)
# The spine's cells fill a tenth of its rows: the broadcast write bus and
# the port gates behind the spine reset need wide buffers over long wires.
# Repairs also go on past the worst end to the others within reach.
proc flow_hook_spend_area {} {
  set_opt_config -area_per_period 20 -close_reachable 1
}

# Bounds for the clock tree builder (both levels)
# The skew bound keeps the builder from spending skew on timing, which the
# port budgets can't follow; the slew aim of 60 ps at SS saves a level
# against the libraries' 37 ps.
proc flow_hook_tree_bounds {} {
  return {-max_skew 30 -max_slew 60}
}

# Repair hold to a margin, and to no more (both levels, every repair stage)
# With a margin of 0 or more, the router's repair_timing -hold also pads
# every endpoint that meets hold narrowly, for coupling and variation
# (RSZ-9495), which no limit of the project asks for and which the
# extracted layout does not show: after the partition's ECO had taken out
# 574 hold buffers that the routed layout did not need, that padding put
# 546 back (run dev-bank-5). A margin just under 0 leaves it out, so the
# margin asked is added to the clocks' hold uncertainty for the repair and
# taken off again after it. The base is the SDCs' hold uncertainty.
proc flow_hook_repair_hold {margin} {
  set base $::flow_hold_uncertainty
  set_clock_uncertainty -hold [expr {$base + $margin}] [all_clocks]
  repair_timing -hold -hold_margin -0.01
  set_clock_uncertainty -hold $base [all_clocks]
}
