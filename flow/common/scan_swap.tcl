# Scan flop swap

# Swap every DFFHQN for the SDFH of its drive and flavour, and join its scan
# enable. Scan inputs stay open until the chains are stitched by place.
proc flow_scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    error "scan swap: no net $enable_port"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan swap: no scan twin of $name"
    }

    # Keep the pins' nets, since the scan twin adds SE and SI
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL"} {
        dict set nets [[$term getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan swap: $swapped flops"
  return $swapped
}
