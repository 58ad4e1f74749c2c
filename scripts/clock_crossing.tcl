source [file join [file dirname [info script]] .. flow pnr setup.tcl]
set_thread_count [expr {min(4, $threads)}]

# INPUT
# CROSSING_ODB names the database (6_final.odb by default) and CROSSING_SPEF the
# parasitics of the one corner CROSSING_CORNER (slow or fast) that this session
# loads; without CROSSING_SPEF they are estimated from placement, with the clock
# wires on M5 as the tree stage does. With several corners loaded, a clock's
# latency can mix them.

proc fail {message} {
  puts "CROSSING FAIL $message"
  exit 1
}

set odb [file normalize [setting CROSSING_ODB $build_dir/6_final.odb]]
set corner [setting CROSSING_CORNER fast]
set spef [setting CROSSING_SPEF {}]
if {$corner ni {slow fast}} {
  fail "CROSSING_CORNER is $corner, not slow or fast"
}
if {![file isfile $odb]} {
  fail "no database $odb"
}
if {$spef ne {} && ![file isfile $spef]} {
  fail "no parasitics file $spef"
}

# DATABASE
# The port budgets take the clock's mean arrival when the SDC is read, so the
# parasitics go in before it and again after it, as sign-off reads them.
open_stage $odb $corner
set ::clock_tree_built 1
if {$spef ne {}} {
  read_spef $spef
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  read_spef $spef
  set source $spef
} else {
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate"
}
puts "CROSSING $corner parasitics from $source"

# CROSSINGS
# Worst slack each way. The SDC's uncertainty between the two clocks holds the
# chip's pin-skew allowance, so the slack is what is left beyond it.
# Ports count as their budget's clock, so each way is read once with them and
# once from register to register.
foreach {launch capture scope} {core_clk cfg_clk all core_clk cfg_clk registers
                                cfg_clk core_clk all cfg_clk core_clk registers} {
  set line [format "CROSSING %s %s->%s %s" $corner $launch $capture $scope]
  if {$scope eq "all"} {
    set ends [list -from [get_clocks $launch] -to [get_clocks $capture]]
  } else {
    set ends [list -from [all_registers -clock_pins -clock $launch] \
      -to [all_registers -data_pins -clock $capture]]
  }
  foreach {side name} {max setup min hold} {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 1 {*}$ends]
    if {[llength $paths] == 0} {
      fail "no $name path from $launch to $capture ($scope)"
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    set end [get_full_name [$path pin]]
    append line [format " %s %+.1f ps (%s)" $name $slack $end]
  }
  puts $line
}
