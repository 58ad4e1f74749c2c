source [file join [file dirname [info script]] .. flow pnr setup.tcl]

set corner $::env(VIEW_CORNER)
set views_dir [file normalize $::env(VIEWS_DIR)]
set report_dir [file normalize $::env(ROUTE_REPORTS)]
set spef $views_dir/$design.$corner.spef
foreach input [list $build_dir/6_final.odb $spef $sdc_func] {
  if {![file isfile $input]} {
    puts "LIBERTY FAIL: no $input"
    exit 1
  }
}

# FLAT TIMING
# As the views session and sign-off read it: SPEF, functional SDC, SPEF again.
set token [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach lib [kit_files *_${token}_*.lib*] {
  read_liberty -corner $corner $lib
}
foreach macro $macro_masters {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}
read_db $build_dir/6_final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $spef
puts [format "LIBERTY flat %s setup %.1f hold %.1f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# CLOCK CROSSINGS
# Register to register. Skew between the two clock pins at the chip adds to
# these paths.
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  set slacks {}
  foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 \
      -from [all_registers -clock $from -clock_pins] -to [all_registers -clock $to -data_pins]]
    set worst none
    foreach end $ends {
      set slack [expr {[$end slack] * 1e12}]
      if {$worst eq "none" || $slack < $worst} {
        set worst [format %.1f $slack]
      }
    }
    lappend slacks $worst
  }
  puts "LIBERTY flat $corner crossing $from to $to: setup [lindex $slacks 0] hold [lindex $slacks 1] ps"
}

# PORT FIGURES
# At an input, the latest and earliest arrival that meet setup and hold, taken
# where the input delay applies (ahead of the driving cell). At an output, the
# latest and earliest data arrival. All in ps from the clock's ideal edge.
# A path end lasts only until the next search, so each is read at once.
proc worst {side args} {
  set best {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    if {$best eq {} || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  if {$best eq {} || [$best target_clk] eq "NULL"} {
    return {}
  }
  set launch [get_property $best startpoint_clock]
  return [list [$best slack] [[[$best path] start_path] arrival] [$best data_arrival_time] \
    [get_name [$best target_clk]] [expr {$launch eq "NULL" || $launch eq {} ? {} : [get_name $launch]}]]
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set channel [open $report_dir/liberty_${corner}_flat.tsv w]
set counted 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set late [worst max $through $port]
  set early [worst min $through $port]
  if {$late eq {} || $early eq {}} {
    continue
  }
  lassign $late late_slack late_start late_arrival capture launch
  lassign $early early_slack early_start early_arrival
  if {$direction eq "input"} {
    set clock $launch
    set latest [expr {$late_start + $late_slack}]
    set earliest [expr {$early_start - $early_slack}]
  } else {
    set clock $capture
    set latest $late_arrival
    set earliest $early_arrival
  }
  puts $channel [join [list $name $direction $clock [ps $latest] [ps $earliest]] \t]
  incr counted
}
close $channel
puts "LIBERTY flat $corner: $counted ports timed, figures in $report_dir/liberty_${corner}_flat.tsv"
