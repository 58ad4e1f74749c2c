source [file join [file dirname [info script]] .. flow pnr setup.tcl]

if {![info exists ::env(HOLD_CELLS_ODB)] || ![file isfile $::env(HOLD_CELLS_ODB)]} {
  error "HOLD_CELLS_ODB names no database"
}
read_physical
read_db $::env(HOLD_CELLS_ODB)
set block [ord::get_db_block]

proc hold_buffer {inst} {
  return [regexp {^hold\d} [plain_name [$inst getName]]]
}

# The pins at the end of a string of hold buffers, by kind.
proc pin_kind {term} {
  set master [[$term getInst] getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  if {[regexp {^SDF} $name]} {
    return [expr {$pin eq "SI" ? "scan_input" : "register_data"}]
  }
  if {[regexp {^DLL} $name]} {
    return lockup
  }
  if {[regexp {^ICG} $name]} {
    return clock_gate
  }
  return logic
}

proc fed_kinds {inst} {
  set kinds {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      dict set kinds output_port 1
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      if {[hold_buffer [$term getInst]]} {
        lappend queue [$term getInst]
      } else {
        dict set kinds [pin_kind $term] 1
      }
    }
  }
  return [lsort [dict keys $kinds]]
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  if {[hold_buffer $inst]} {
    set kinds [fed_kinds $inst]
    if {$kinds eq {}} {
      error "hold buffer [plain_name [$inst getName]] feeds nothing"
    }
    dict incr counts [join $kinds +]
    incr total
  }
}
puts "HOLD $total hold buffers in [file tail $::env(HOLD_CELLS_ODB)]"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "HOLD %-28s %6d" $kind $count]
}
