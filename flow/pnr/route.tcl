source [file join [file dirname [info script]] setup.tcl]
set_thread_count 6

set start [clock seconds]
set report_dir [file normalize $::env(ROUTE_REPORTS)]
read_physical
read_timing
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The SDC is read once wire loads are known, so the register it picks as the
# mean clock arrival is the right one.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc report_stage {stage} {
  foreach corner {slow fast} {
    puts [format "TIMING %s %-4s setup %.1f tns %.1f hold %.1f tns %.1f" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts "CELLS $stage [llength [$::block getInsts]] instances"
  puts "RUNTIME $stage [expr {[clock seconds] - $::start}] s"
}

# GLOBAL ROUTE
# Capacity held back on each layer. M7 already loses every third track to the
# reservation obstructions, which the router counts by itself.
foreach {layer adjustment} {M2 0.50 M3 0.35 M4 0.25 M5 0.25 M6 0.20 M7 0.20} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt-initial

# REPAIR AT GLOBAL ROUTE
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt
check_placement

estimate_parasitics -global_routing
report_stage grt
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
write_db $build_dir/5_1_grt.odb
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  exit
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this stays a check unless
# a rule appears.
set antennas [check_antennas -report_file $report_dir/5_antennas_grt.rpt]
puts "ANTENNA grt $antennas violations"
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt -output_maze $report_dir/5_route_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $report_dir/5_antennas.rpt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $report_dir/5_antennas.rpt]
}
set violations [drt::detailed_route_num_drvs]
puts "DRC route $violations violations"
puts "ANTENNA route $antennas violations"

estimate_parasitics -global_routing
report_stage route
write_db $build_dir/5_route.odb
