source [file join [file dirname [info script]] settings.tcl]
if {[file exists $pnr_dir/outline.tcl]} {
  source $pnr_dir/outline.tcl
}

set_thread_count $threads

proc kit_files {pattern} {
  set found [lsort [split [exec find $::kit_dir -type f -name $pattern] \n]]
  set found [lsearch -all -inline -not -regexp $found {SRAM|FAKE}]
  if {$found eq {}} {
    error "no $pattern under $::kit_dir"
  }
  return $found
}

# An environment variable that is set and not empty, or the default.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Report figures: seconds to picoseconds, and the mean of a list.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# LEF
proc read_physical {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [kit_files *.lef] {
    read_lef $lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

# LIBERTY
# The macros have a typical view only, so it stands in at both corners.
proc read_timing {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set token [dict get {slow SS fast FF} $corner]
    foreach lib [kit_files *_${token}_*.lib*] {
      read_liberty -corner $corner $lib
    }
    foreach macro $::macro_masters {
      read_liberty -corner $corner $::platform_dir/lib/NLDM/$macro.lib
    }
  }
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc open_stage {odb {corners {slow fast}}} {
  read_physical
  read_timing $corners
  read_db $odb
  read_sdc $::sdc_func
  set_parasitics
}

# A stage after the tree, with the clock wires on M5 as the tree was built.
proc open_tree_stage {odb} {
  open_stage $odb
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::sdc_func
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc report_stage {stage} {
  foreach corner {slow fast} {
    puts [format "TIMING %s %-4s setup %.1f tns %.1f hold %.1f tns %.1f" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# QUERIES
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_macro {master wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master
        && [regexp "(^|\[./\])${wrapper}\[./\]u_macro$" [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc find_master {pattern} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp $pattern [$master getName]]} {
        return $master
      }
    }
  }
  error "no master matches $pattern"
}

# DFFHQNx2 becomes SDFHx2, DFFLQNx3 becomes SDFLx3, flavour kept.
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QN(x\w+?)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    return {}
  }
  set twin [[ord::get_db] findMaster SDF${edge}${drive}_$flavour]
  if {$twin eq "NULL" || $twin eq {}} {
    error "$master_name has no scan twin in the kit"
  }
  return $twin
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# CELL KINDS
# Counted by master and by the name prefix that each tool gives its cells.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [plain_name [$inst getName]]
  if {[$master isBlock]} {
    return macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return physical
  } elseif {[regexp {^spare_} $name]} {
    return [expr {[regexp {^TIE} [$master getName]] ? "spare_tie" : "spare"}]
  } elseif {[regexp {^TIE} [$master getName]]} {
    return tie
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|cfg_clk_delay|macro_clock|leaf_run)} $name]} {
    return clock
  } elseif {[regexp {^hold\d} $name]} {
    return hold
  } elseif {[regexp {^(input|output)\d} $name]} {
    return port
  } elseif {[regexp {^(place|wire|load_slew|max_cap|max_length|fanout)\d} $name]} {
    return design_repair
  } elseif {[regexp {^(rebuffer|split|clone|gate)\d} $name]} {
    return setup_repair
  } elseif {[regexp {^scan_lockup} $name]} {
    return scan
  }
  return logic
}

proc report_cell_kinds {stage} {
  set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr kinds [cell_kind $inst]
  }
  set line "CELLS $stage"
  foreach kind {logic clock hold setup_repair design_repair port tie spare spare_tie scan physical macro} {
    append line " $kind " [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  }
  puts $line
}

# PORT BUFFERS
# A switching port must meet buffers (BUF or the hold buffers HB) and nothing else.
proc report_port_buffers {stage} {
  set bare {}
  set ports 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getSigType] ne "SIGNAL" || $net eq "NULL" || [$port getName] in {core_clk cfg_clk}} {
      continue
    }
    set masters [lmap term [$net getITerms] {[[$term getInst] getMaster] getName}]
    if {[lsearch -regexp $masters {^TIE}] >= 0} {
      continue
    }
    incr ports
    foreach master $masters {
      if {![regexp {^(BUF|HB)} $master]} {
        lappend bare [$port getName]
        break
      }
    }
  }
  puts "PORTS $stage [llength $bare] of $ports ports meet logic without a buffer [lrange $bare 0 4]"
}
