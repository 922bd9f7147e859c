# Router settings beyond OpenROAD's Tcl

# Stop the crosstalk cures
# The router's repairs buffer nets into and over hardened blocks for sharper
# edges against switching neighbours, which no limit of the project asks
# for. At the top's global route that took 14,551 buffers (RSZ-9972), and
# the detailed route then left 1,372 violations along the partitions' pin
# edges against 699 without them. With the cures off the same repair added
# 21 buffers.
# The setting is kept in the database, so later stages keep it too.
set_signoff_parts -noise_cures 0
