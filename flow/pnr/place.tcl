source [file join [file dirname [info script]] setup.tcl]

open_stage $build_dir/3_spares.odb slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

source $pnr_dir/scan_stitch.tcl

source $pnr_dir/ties.tcl

# PORT BUFFERS
# Each switching port meets one buffer, placed at its pin. The clock ports and
# the scan enable, which is held by case analysis, are left to the clock tree
# stage.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# REPAIR AND LEGALIZATION
# Slew and load are repaired with a margin, since routed wires come out
# longer than the placement estimate.
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set cells 0
set cell_area 0.0
set macro_area 0.0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    incr physical
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "PLACE %d cells, %.1f um2 of cells, %.1f um2 of macros, %d taps and end caps" $cells $cell_area $macro_area $physical]
puts [format "PLACE utilization %.1f%% (cells and macros over the %.1f um2 core)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]

set timing_report $build_dir/3_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $timing_report
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "TIMING slow corner, func: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, paths in %s" \
  [expr {min(0.0, $wns)}] $tns [sta::endpoint_violation_count max] $timing_report]
set paths [lmap path [find_timing_paths -path_delay max -group_path_count 10] {
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}]
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  puts [format "TIMING %7.1f ps  %s -> %s" {*}$path]
}

report_cell_kinds place
report_port_buffers place

# New buffers come without supplies.
global_connect
write_db $build_dir/3_place.odb
