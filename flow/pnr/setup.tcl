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
