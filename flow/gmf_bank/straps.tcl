# Supply straps

# Straps run in VDD and VSS pairs. The M6 pairs also carry the supply pins,
# and the pin placement keeps signal pins on M6 clear of them.
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 2.592
set strap_m5_offset 1.296
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 2.7
