# foremast_gmf spare groups

# Groups stand among the registers of the spine's control units, which hold
# the registers and handshakes that a late fix is most likely to touch. The
# data stations and response lanes are left out.
set spine_spare_units {
  reg_frontend u_reg_frontend.*
  reg_file u_reg_file.*
  ingress u_ingress.*
  mapper u_scheduler.u_tile_mapper.*
  gather u_scheduler.u_gather.*
  loader u_scheduler.u_meta_loader.*
  sequencer u_scheduler.u_wsd_sequencer.*
  egress u_egress.*
}

proc spine_spare_regions {} {
  global spine_spare_units
  set regions {}
  foreach {name pattern} $spine_spare_units {
    set members [flow_spare_registers $pattern]
    if {[llength $members] == 0} {
      error "spares: no registers match $pattern"
    }
    puts "spares: $name holds [llength $members] registers"
    dict set regions $name $members
  }
  return $regions
}
