source [file join [file dirname [info script]] .. flow pnr setup.tcl]
set_thread_count [expr {min(4, $threads)}]

# INPUT
# HOLD_STACK_ODB names the database (4_cts.odb by default) and HOLD_STACK_DIR
# the directory for the tables. With HOLD_STACK_SPEF set, the parasitics are
# read from that file in place of the placement estimate, which lets a routed
# database be measured the same way.

set odb [file normalize [setting HOLD_STACK_ODB $build_dir/4_cts.odb]]
set out_dir [file normalize [setting HOLD_STACK_DIR $build_dir/hold_stack]]
set spef [setting HOLD_STACK_SPEF {}]
if {![file isfile $odb]} {
  error "no database $odb"
}
if {$spef ne {} && ![file isfile $spef]} {
  error "no parasitics file $spef"
}
file mkdir $out_dir

# DATABASE
open_stage $odb fast
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5
set ::clock_tree_built 1

if {$spef ne {}} {
  read_spef $spef
}

proc parasitics {} {
  if {$::spef eq {}} {
    estimate_parasitics -placement
  }
}

# LAUNCH CLOCK
# The early arrival at the clock pin of the instance that launches a path, or
# {} for a path from a port. The scan lockup latches (DLL) open on the falling
# edge of their clock pin.
set launch_clocks {}
proc launch_clock {start} {
  if {[$start is_top_level_port]} {
    return {}
  }
  set instance [$start instance]
  if {[dict exists $::launch_clocks $instance]} {
    return [dict get $::launch_clocks $instance]
  }
  set arrival {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin is_register_clock]} {
      set edge [expr {[regexp {^(DLL|DFFL|SDFL)} [get_property $instance ref_name]] ? "fall" : "rise"}]
      set arrival [get_property $pin arrival_min_$edge]
    }
  }
  $pins finish
  dict set ::launch_clocks $instance $arrival
  return $arrival
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# ENDPOINT TABLE
# One row per hold endpoint with its worst path. Every endpoint's slack is
# checked against the timer's own slack at that pin, so a lost or doubled
# endpoint stops the run.
proc write_endpoints {mode} {
  # Any later query of the timer frees the path ends, so their figures are
  # copied out first.
  set rows {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    lappend rows [list [$end pin] [$end check_role] [$end slack] [[[$end path] start_path] pin] \
      [[$end target_clk_path] arrival] [$end data_arrival_time] [$end data_required_time] [$end margin]]
  }
  if {[llength $rows] == 0} {
    error "$mode: the timer found no hold endpoint"
  }

  set file [file join $::out_dir $mode.tsv]
  set out [open $file.partial w]
  puts $out [join {endpoint role slack startpoint launch_clock capture_clock arrival required hold_time} \t]
  set seen {}
  set worst {}
  set mismatches {}
  foreach row $rows {
    lassign $row pin role slack start capture arrival required hold_time
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      error "$mode: $name has two rows"
    }
    dict set seen $name 1

    if {![string is double -strict $slack] || abs($slack) > 1e-6} {
      error "$mode: $name has no finite slack ($slack)"
    }
    set pin_slack [get_property $pin slack_min]
    if {abs([ps $slack] - $pin_slack) > 0.01} {
      lappend mismatches "$name [ps $slack] $pin_slack"
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }

    puts $out [join [list $name $role [ps $slack] [get_full_name $start] [launch_clock $start] \
      [ps $capture] [ps $arrival] [ps $required] [ps $hold_time]] \t]
  }
  close $out

  if {[llength $mismatches] > 0} {
    error "$mode: [llength $mismatches] endpoints differ from their pin slack, among them [lrange $mismatches 0 2]"
  }
  set timer_worst [sta::worst_slack -min]
  if {abs([ps $worst] - $timer_worst) > 0.01} {
    error "$mode: the table's worst slack [ps $worst] is not the timer's $timer_worst"
  }
  file rename -force $file.partial $file
  puts [format "HOLD %s %d endpoints, worst %.1f ps, %s" $mode [llength $rows] $timer_worst $file]
}

# FUNCTIONAL MODE
read_sdc $sdc_func
set_propagated_clock [all_clocks]
parasitics
write_endpoints func

# SHIFT MODE
# Read over the functional constraints, as the clock tree stage does.
read_sdc [file join $root_dir flow constraints shift.sdc]
set_propagated_clock [all_clocks]
parasitics
write_endpoints shift
