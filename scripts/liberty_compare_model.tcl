source [file join [file dirname [info script]] .. flow pnr settings.tcl]

set corner $::env(VIEW_CORNER)
set views_dir [file normalize $::env(VIEWS_DIR)]
set report_dir [file normalize $::env(ROUTE_REPORTS)]
set tolerance $::env(LIBERTY_TOLERANCE_PS)
set token [dict get {slow SS typical TT fast FF} $corner]
set model $views_dir/${design}_$corner.lib
set early_model $views_dir/${design}_${corner}_early.lib
set netlist $views_dir/$design.v
set flat $report_dir/liberty_${corner}_flat.tsv
set drivers [glob -nocomplain $kit_dir/lib/asap7sc7p5t_INVBUF_RVT_${token}_*.lib*]
foreach input [list $model $early_model $netlist $flat $sdc_func [lindex $drivers 0]] {
  if {$input eq {} || ![file isfile $input]} {
    puts "LIBERTY FAIL: no [expr {$input eq {} ? "INVBUF RVT library for $token" : $input}]"
    exit 1
  }
}

# WRAPPER
# The block as one instance of its model, with the ports of the netlist view.
set declarations {}
set names {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && $names ne {}} {
    break
  }
}
close $channel
if {$names eq {}} {
  puts "LIBERTY FAIL: no port declarations in $netlist"
  exit 1
}
set wrapper $report_dir/liberty_${corner}_wrapper.v
set channel [open $wrapper w]
puts $channel "module liberty_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty [lindex $drivers 0]
read_liberty -max $model
read_liberty -min $early_model
read_verilog $wrapper
link_design liberty_wrapper

# CONSTRAINTS
# The functional SDC's clocks, uncertainty, drivers and loads. Its derates are
# already in the model, and each compared port gets a delay of 0 from its clock.
set channel [open $sdc_func]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(create_clock|set_clock_uncertainty|set_driving_cell|set_load)\M} $line]} {
    eval $line
  }
}
close $channel
set_propagated_clock [all_clocks]

# PORTS
# Clocks, resets and scan ports belong to no interface and are not compared.
set interfaces {
  "load ports"       {^ld[01]_}
  "store ports"      {^st_(addr|data)_}
  "status"           {^st_free_}
  "inversion report" {^inv_}
  "region ports"     {^rg_}
  "line write"       {^lw_}
  "AXI4-Lite"        {^s_axi_}
}

set rows {}
set channel [open $flat]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name direction clock latest earliest
  set group {}
  foreach {label pattern} $interfaces {
    if {[regexp $pattern $name]} {
      set group $label
    }
  }
  if {$group eq {}} {
    continue
  }
  set port [get_ports $name]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend rows [list $name $direction $group $latest $earliest]
}
close $channel

# COMPARISON
# A path end lasts only until the next search, so each is read at once. The
# error is model minus flat, signed so that a positive figure is optimistic:
# a later input arrival or an earlier output arrival allowed for setup, and
# the reverse for hold.
proc worst {side args} {
  set best {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    if {$best eq {} || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  if {$best eq {}} {
    return {}
  }
  return [list [$best slack] [[[$best path] start_path] arrival] [$best data_arrival_time]]
}

set channel [open $report_dir/liberty_${corner}_compare.tsv w]
puts $channel [join {port interface figure flat_ps model_ps optimism_ps} \t]
set summary {}
set beyond 0
set missing 0
set worst_case {0 {}}
foreach row $rows {
  lassign $row name direction group flat_latest flat_earliest
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set late [worst max $through [get_ports $name]]
  set early [worst min $through [get_ports $name]]
  if {$late eq {} || $early eq {}} {
    puts "LIBERTY $name: no arc in the model"
    incr missing
    continue
  }
  lassign $late late_slack late_start late_arrival
  lassign $early early_slack early_start early_arrival
  if {$direction eq "input"} {
    set model_latest [expr {($late_start + $late_slack) * 1e12}]
    set model_earliest [expr {($early_start - $early_slack) * 1e12}]
    set figures [list setup $flat_latest $model_latest 1 hold $flat_earliest $model_earliest -1]
  } else {
    set model_latest [expr {$late_arrival * 1e12}]
    set model_earliest [expr {$early_arrival * 1e12}]
    set figures [list "output max" $flat_latest $model_latest -1 "output min" $flat_earliest $model_earliest 1]
  }
  foreach {figure flat_value model_value sign} $figures {
    set error [expr {$sign * ($model_value - $flat_value)}]
    puts $channel [join [list $name $group $figure $flat_value [format %.2f $model_value] [format %.2f $error]] \t]
    set key [list $group $figure]
    if {![dict exists $summary $key]} {
      dict set summary $key [list 0 $error $error]
    }
    lassign [dict get $summary $key] count low high
    dict set summary $key [list [incr count] [expr {min($low, $error)}] [expr {max($high, $error)}]]
    if {abs($error) > $tolerance} {
      incr beyond
    }
    if {abs($error) > abs([lindex $worst_case 0])} {
      set worst_case [list $error "$name $figure"]
    }
  }
}
close $channel

# VERDICT
foreach {group pattern} $interfaces {
  foreach figure {setup hold "output max" "output min"} {
    if {[dict exists $summary [list $group $figure]]} {
      lassign [dict get $summary [list $group $figure]] count low high
      puts [format "LIBERTY %s %-16s %-10s %4d ports, error %+6.1f to %+6.1f ps" $corner $group $figure $count $low $high]
    }
  }
}
set compared [llength $rows]
puts [format "LIBERTY %s: %d ports compared, worst error %+.1f ps (%s), tolerance %s ps" \
  $corner $compared [lindex $worst_case 0] [lindex $worst_case 1] $tolerance]
if {$compared == 0 || $beyond > 0 || $missing > 0} {
  puts "LIBERTY FAIL $corner: $beyond figures beyond $tolerance ps, $missing ports without an arc"
  exit 1
}
puts "LIBERTY PASS $corner: every figure within $tolerance ps"
