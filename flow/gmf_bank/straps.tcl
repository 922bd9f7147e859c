# Supply straps

# Straps run in VDD and VSS pairs. The M6 pairs also carry the supply pins,
# and the pin placement keeps signal pins on M6 clear of them.
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 2.592
# The M5 pairs are set out from the east data column, not from the die's
# edge, so that they keep their places against the SRAM channels whatever
# the width: the ground strap of a pair stands this far west of the
# column's west edge and then every pitch westwards (pdn.tcl finds the
# column). Each channel's rows then meet four ground and four supply straps.
set strap_m5_lead 2.16
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 2.7
