# Supply straps

# Straps run in VDD and VSS pairs. M5 and M6 feed the spine's rows, M7
# crosses the partitions' M6 supply pins, and M8 and M9 carry power alone.
# The pin placement keeps signal pins on M5 and M7 clear of the straps.
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 2.7
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 1.35
set strap_m7_width 0.544
set strap_m7_spacing 0.448
set strap_m7_pitch 10.8
set strap_m7_offset 1.62
set strap_m8_width 2.0
set strap_m8_spacing 1.0
set strap_m8_pitch 6.0
set strap_m8_offset 1.0

# Bumps and M9
# The bumps sit on a 30 um grid in columns of one supply, VDD and VSS in
# turn. Three M9 straps of the column's supply run under each bump column,
# within the 16 um pad. The kit allows M8 and M9 no wider than 2 um, and
# wide straps 1 um apart. M8 carries each partition's current across to
# the nearest column of its supply, which for VSS at the die's east and
# west edges lies 40 um away, so M8 takes 2 um straps 1 um apart.
set bump_pitch 30.0
set bump_pad 16.0
set strap_m9_width 2.0
set strap_m9_step 6.0
set strap_m9_count 3
