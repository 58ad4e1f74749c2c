source [file join [file dirname [info script]] .. flow pnr setup.tcl]
set_thread_count [expr {min(4, $threads)}]

# INPUT
# REPAIR_STACK_ODB names the database (3_place.odb by default) and
# REPAIR_STACK_TSV the table. With REPAIR_STACK_SPEF set, the parasitics are
# read from that file at the slow corner and the clocks are propagated, as at
# sign-off. Without it the placement estimate is used on ideal clocks, as the
# place stage sees the design when it repairs slew and load.

set odb [file normalize [setting REPAIR_STACK_ODB $build_dir/3_place.odb]]
set table [file normalize [setting REPAIR_STACK_TSV $build_dir/repair_stack/place.tsv]]
set spef [setting REPAIR_STACK_SPEF {}]
if {![file isfile $odb]} {
  error "no database $odb"
}
if {$spef ne {} && ![file isfile $spef]} {
  error "no parasitics file $spef"
}
file mkdir [file dirname $table]

# DATABASE
open_stage $odb slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {$spef eq {}} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef -corner slow $spef
}

# LIMITS
# The timer's own check reports give the limit that applies at each pin
# (Liberty pin, Liberty default or SDC), so no limit is derived here. Every
# pin that has a limit is listed, whatever its slack.
proc check_report {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -max_count 1000000000 -digits 3 -no_line_splits
  set text [sta::redirect_string_end]
  set checks {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      dict set checks [plain_name $pin] [list $limit $value $slack]
    }
  }
  if {[dict size $checks] == 0} {
    error "no rows in the $kind report"
  }
  return $checks
}

set slew_checks [check_report max_slew]
set load_checks [check_report max_capacitance]
puts "LIMITS [dict size $slew_checks] pins with a slew limit, [dict size $load_checks] with a load limit"

proc ps {value} {
  return [format %.3f $value]
}

# NETS
set out [open $table.partial w]
puts $out [join {net driver master kind driver_slew driver_slew_limit load_slew load_slew_limit load_pin loads \
  capacitance max_capacitance load_pins} \t]
set skipped {}
set rows 0
set worst_slew {}
set worst_load {}
foreach net [get_nets *] {
  set drivers [sta::net_driver_pins $net]
  set loads [sta::net_load_pins $net]
  if {[llength $drivers] == 0} {
    dict incr skipped undriven
    continue
  }
  if {[llength $drivers] > 1} {
    dict incr skipped several_drivers
    continue
  }
  set driver [lindex $drivers 0]
  if {[$driver is_top_level_port]} {
    dict incr skipped port
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  set kind [cell_kind $inst]
  if {$kind eq "macro"} {
    dict incr skipped macro
    continue
  }
  if {$kind in {tie spare_tie}} {
    dict incr skipped tie
    continue
  }
  if {$kind eq "clock" || [sta::is_clock $driver]} {
    dict incr skipped clock
    continue
  }
  if {[llength $loads] == 0} {
    dict incr skipped no_load
    continue
  }

  set driver_name [plain_name [get_full_name $driver]]
  if {![dict exists $slew_checks $driver_name] || ![dict exists $load_checks $driver_name]} {
    # A driver held at a constant by a tie cell is not checked by the timer.
    if {[sta::pin_sim_logic_value $driver] in {0 1}} {
      dict incr skipped constant
      continue
    }
    error "$driver_name has no slew or load check"
  }
  lassign [dict get $slew_checks $driver_name] driver_limit driver_slew
  lassign [dict get $load_checks $driver_name] max_capacitance capacitance

  # Worst load pin
  # The pin nearest its own limit, in case some cell input has a limit of its
  # own.
  set load_names {}
  set worst_pin {}
  set worst_share -1.0
  foreach load $loads {
    set name [plain_name [get_full_name $load]]
    lappend load_names $name
    if {![dict exists $slew_checks $name]} {
      if {![$load is_top_level_port] && ![[[sta::sta_to_db_inst [$load instance]] getMaster] isBlock]} {
        error "$name has no slew limit"
      }
      continue
    }
    lassign [dict get $slew_checks $name] limit slew
    set share [expr {$slew / $limit}]
    if {$share > $worst_share} {
      set worst_share $share
      set worst_pin [list $name $slew $limit]
    }
  }
  # The timer holds output ports and macro inputs to no slew limit, so a net
  # that drives nothing else has no load pin to measure.
  if {$worst_pin eq {}} {
    dict incr skipped unlimited_loads
    continue
  }
  lassign $worst_pin load_pin load_slew load_limit

  puts $out [join [list [plain_name [get_full_name $net]] $driver_name [[$inst getMaster] getName] $kind \
    $driver_slew $driver_limit $load_slew $load_limit $load_pin [llength $loads] $capacitance $max_capacitance \
    [join [lsort $load_names] " "]] \t]
  incr rows

  if {$worst_slew eq {} || $load_limit - $load_slew < [lindex $worst_slew 0]} {
    set worst_slew [list [expr {$load_limit - $load_slew}] $load_pin $load_slew $load_limit]
  }
  if {$worst_load eq {} || $max_capacitance - $capacitance < [lindex $worst_load 0]} {
    set worst_load [list [expr {$max_capacitance - $capacitance}] $driver_name $capacitance $max_capacitance]
  }
}
close $out

if {$rows == 0} {
  error "no net driven by a cell"
}
file rename -force $table.partial $table
puts "NETS $rows rows in $table, skipped $skipped"
puts [format "WORST slew %s %.3f ps of %.3f, load %s %.3f fF of %.3f" [lindex $worst_slew 1] [lindex $worst_slew 2] \
  [lindex $worst_slew 3] [lindex $worst_load 1] [lindex $worst_load 2] [lindex $worst_load 3]]
