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
