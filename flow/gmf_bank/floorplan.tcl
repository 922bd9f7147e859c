# gmf_bank floorplan

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan_swap.tcl
source flow/gmf_bank/straps.tcl
flow_read_stage synth

# Outline
# The width is set for 62% utilisation (cells, taps and macros over the
# core) once the tree, hold buffers and repair are in. The first outline,
# 142.128 um wide, was sized from the first synthesis with five hold
# buffers at every SRAM input:
#
#   synthesized cells                          1,440 um2
#   scan swap, 2,797 x 0.073                     204
#   SRAM hold buffers, 1,252 x 5 x 0.073         456
#   tree and repair, 15% of the above            315
#   taps                                         120
#   SRAMs (LEF)                               12,641
#   total                                     15,176
#   core at 62%                               24,477  = 172.26 x 142.1
#
# Port budgets with their derived minimum delays took 1,700 cells out, and
# the core fell to 60.9%, so the width was narrowed by six steps of the
# 0.432 um macro grid to 139.536 um. With the hold buffers that the routed
# layout does not need taken out again (eco.tcl) and the supply straps set
# out from the SRAM columns (pdn.tcl), four more steps to 137.808 um give
# 61.8% by the project's check (run dev-bank-6); five steps gave 62.1% by
# the flow's count but left hold at FF 3 ps short of the repair's margin
# (run trial-w5).
#
# The four-set partition of gmf_bank_n4 is sized the same way in
# doc/plan.rst, and its width is set here beside the two-set one.
#
# The height holds two 84 um SRAMs for each pair of sets, with about 2 um at
# each end, so a pair of sets takes 172.8 um. The core stands one row inside
# the die at the bottom and the top, so that the supply rails on the row
# edges stay within the outline.
set die_width [dict get {gmf_bank 137.808 gmf_bank_n4 130.032} $flow_level]
set sets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    incr sets
  }
}
set die_height [expr {$sets / 2 * 172.8}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.27 $die_width [expr {$die_height - 0.27}]]
source $platform_dir/openRoad/make_tracks.tcl
flow_routing_layers
puts "floorplan: die $die_width by $die_height um"

# Place the SRAMs
source flow/gmf_bank/macros.tcl

# Cut rows round the SRAMs and add taps
# The halo keeps cells clear of the SRAM pins, and its height also removes
# the rows above and below the data columns, which would be too short for a
# tap of their own.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.5 \
  -halo_width_y 2.5

# Place the pins
source flow/gmf_bank/pins.tcl

# Swap in the scan flops
flow_scan_swap scan_en

flow_report 2_floorplan
write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
