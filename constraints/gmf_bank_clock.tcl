# Partition clock target

# The top holds each partition clock pin at the spine registers' mean late
# arrival at SS less the lead, in ps, which each build measures after its
# tree, so that the partition's registers keep one offset from the spine's
# from build to build and the port budgets with it. The four-set
# partition's registers sit about 210 ps inside its pin at SS, so they run
# about 5 ps ahead of the spine's mean, which keeps the block's port
# reference, taken over every register, near the spine's own. The response
# lanes beside the north copies take the data with almost no wire, so the
# top's final hold repair takes the partitions' own early delays with the
# hold derate in place of the SDC's 0.95. The eight-bank top keeps its pins
# where the tree builder put them, because its release layout is release
# 1.2's, which the ECOs keep.
proc gmf_bank_clock_target {partition} {
  return [dict get {gmf_bank {} gmf_bank_n4 {lead 215 hold_derate 0.90}} $partition]
}
