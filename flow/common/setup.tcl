# Shared setup

set flow_level $::env(FLOW_LEVEL)
set flow_dir $::env(FLOW_DIR)
set flow_reports $flow_dir/reports
file mkdir $flow_reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_corners SS
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set flow_corners $::env(FLOW_CORNERS)
}
set flow_macros {}
if {[info exists ::env(FLOW_MACROS)]} {
  set flow_macros $::env(FLOW_MACROS)
}
puts "setup: $flow_level, corners $flow_corners"

set_thread_count $::env(FLOW_THREADS)

# The hold uncertainty that every SDC of the project sets, in ps, which
# hold repair raises by its margin for the repair alone
set flow_hold_uncertainty 8

# Read the router's own settings, which define procedures only
if {[info exists ::env(FLOW_HOOKS)]} {
  foreach hook $::env(FLOW_HOOKS) {
    source $hook
  }
}

# Read the technology, the cells and the macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $flow_macros {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
  foreach view $::env(FLOW_BLOCK_LEFS) {
    read_lef $view
  }
}

# Read the timing views of each corner
# The kit's SRAMs have one typical view, which stands in every corner. A
# hardened block names its views with CORNER in place of the corner.
proc flow_corner_libs {corner} {
  global lib_dir flow_macros
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  foreach macro $flow_macros {
    lappend files $lib_dir/$macro.lib
  }
  if {[info exists ::env(FLOW_BLOCK_LIBS)]} {
    foreach view $::env(FLOW_BLOCK_LIBS) {
      lappend files [string map [list CORNER $corner] $view]
    }
  }
  return $files
}

if {[llength $flow_corners] == 1} {
  foreach lib [flow_corner_libs $flow_corners] {
    read_liberty $lib
  }
} else {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [flow_corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Set wire parasitics
# The kit's figures serve signals. Clock nets are taken on M5, as the tree
# will be routed there, in place of the kit's 51 ohm/um.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Bar cells
# Fractional drives are barred for routing, as in the kit, and DFFHQx4 has no
# scan twin. Clock gates stay the RTL's own ICGx1, and flops stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

# Routing layers of the level, which placement reads for congestion
proc flow_routing_layers {} {
  foreach kind {signal clock} {
    set name FLOW_[string toupper $kind]_LAYERS
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      set_routing_layers -$kind $::env($name)
    }
  }
}

# Read the design of a stage
proc flow_read_stage {name} {
  global flow_dir
  if {$name eq "synth"} {
    read_verilog $flow_dir/1_synth.v
    link_design $::env(FLOW_TOP)
  } else {
    read_db $flow_dir/$name.odb
    flow_routing_layers
  }
  read_sdc $::env(FLOW_SDC)
}

# Find the partition's master from its copies, g_bank[k].u_bank
proc flow_bank_master {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {g_bank*} [$inst getName]] && [[$inst getMaster] isBlock]} {
      return [[$inst getMaster] getName]
    }
  }
  error "setup: no partition copy g_bank\[k\].u_bank"
}
