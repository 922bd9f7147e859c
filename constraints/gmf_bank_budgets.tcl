# gmf_bank port budgets

# Each group gives its direction, its ports and its minimum and maximum
# outside delay in ps, counted from the mean clock arrival at the
# partition's registers. doc/integration.rst derives them.
proc gmf_bank_budget_groups {mode {partition gmf_bank}} {
  # Hold does not follow the period, so the shift mode takes the functional
  # minima. Its maxima are 2 ns, which the block's own ports have, except on
  # the scan ports: a chain enters and leaves the partition straight from
  # and to the block's scan ports, whose 2 ns outside comes on top of the
  # top's wire, so these have 2.6 ns.
  if {$mode eq "shift"} {
    return [dict create \
      request       {input  {req_rd_valid req_rd_row[*]} 45 2000} \
      write_valid   {input  {req_wr_valid} 60 2000} \
      write_bus     {input  {req_wr_row[*] req_wr_data[*] req_wr_inject[*]} 60 2000} \
      reset         {input  {rst} 45 2000} \
      scan_input    {input  {scan_in[*]} 0 2600} \
      response      {output {rsp_data[*]} -10 2000} \
      response_flag {output {rsp_corrected rsp_uncorrectable} -10 2000} \
      write_return  {output {rsp_wr_done rsp_wr_wait} 0 2000} \
      scan_output   {output {scan_out[*]} 0 2600}]
  }
  # The minimum budgets are the top's shortest delivery at FF less 25 ps,
  # which a move of the partition clock pins between builds can take. The
  # response lanes need the data held up to 16 ps after the partition's late
  # mean arrival, which a minimum of -10 ps and the partition's own 8 ps hold
  # uncertainty cover. The maximum budgets are the top's longest delivery at
  # SS with about 30 ps to spare, or those of the first floorplan where that
  # is more: doc/integration.rst gives the figures. The four-set partition
  # counts from the clock target of constraints/gmf_bank_clock.tcl, which
  # holds its clock pins at a fixed lead from the spine's registers in
  # every build, so that the spine's own paths alone set what its top
  # delivers. Held there, its top delivers every eight-bank figure but the
  # request and the write bus of the far copies, which take 415 and 530 ps
  # with about 30 ps to spare.
  set request_max 400
  set write_bus_max 490
  if {$partition eq "gmf_bank_n4"} {
    set request_max 415
    set write_bus_max 530
  }
  return [dict create \
    request       [list input  {req_rd_valid req_rd_row[*]} 45 $request_max] \
    write_valid   {input  {req_wr_valid} 60 360} \
    write_bus     [list input  {req_wr_row[*] req_wr_data[*] req_wr_inject[*]} 60 $write_bus_max] \
    reset         {input  {rst} 45 360} \
    scan_input    {input  {scan_in[*]} 0 440} \
    response      {output {rsp_data[*]} -10 490} \
    response_flag {output {rsp_corrected rsp_uncorrectable} -10 380} \
    write_return  {output {rsp_wr_done rsp_wr_wait} 0 350} \
    scan_output   {output {scan_out[*]} 0 350}]
}

# Insertion split
# The 650 ps cap to every flop and SRAM clock pin is shared between the
# partition's own tree, the top's tree to the partition clock pins and 40 ps
# for the clock-port offset of the partition's timing view. A four-set
# partition is twice as tall: its trees reached 251 to 255 ps, and the
# derivative's top, balanced to their mean, reached its partition pins at
# 310 to 358 ps, so the split is 260 and 365 ps, which leaves 25 ps for the
# view's offset (14 ps in flat timing, run n4-top-1). doc/plan.rst derives
# both.
proc gmf_bank_insertion_split {partition} {
  return [dict get {gmf_bank {250 360} gmf_bank_n4 {260 365}} $partition]
}
