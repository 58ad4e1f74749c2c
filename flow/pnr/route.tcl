source [file join [file dirname [info script]] setup.tcl]
set_thread_count 6

# ROUTE_STEP global runs from the tree to 5_1_grt.odb, detailed from there to
# 5_route.odb. The guides travel in the database.
set step $::env(ROUTE_STEP)
set start [clock seconds]
set report_dir [file normalize $::env(ROUTE_REPORTS)]
read_physical
read_timing
read_db $build_dir/[dict get {global 4_cts.odb detailed 5_1_grt.odb} $step]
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

if {$step eq "global"} {
  # GLOBAL ROUTE
  # Capacity held back on each layer. M2 and M3 are held back hardest, since
  # the detailed router spends most of its time on their end-of-line rules and
  # M4 to M7 are lightly used. M7 already loses every third track to the
  # reservation obstructions, which the global router counts by itself.
  foreach {layer adjustment} {M2 0.65 M3 0.55 M4 0.25 M5 0.25 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # MACRO PIN EDGES
  # The first M3 track outside each macro's pin edge is closed. A net running
  # up that track jogs on M4 within the end-of-line keep-out of the pins beside
  # it (Lef58EolKeepOut), and the detailed router did not clear one such
  # marker at a west macro in 20 iterations.
  set m3 [[ord::get_db_tech] findLayer M3]
  set m3_tracks [lsort -integer [[$block findTrackGrid $m3] getGridX]]
  set m3_half [expr {[$m3 getWidth] / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pin_x {}
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
        lappend pin_x [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}]
      }
    }
    if {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > ([$box xMin] + [$box xMax]) / 2} {
      set edge [$box xMax]
      set index [lsearch -integer -sorted -bisect $m3_tracks [expr {$edge + $m3_half - 1}]]
      set track [lindex $m3_tracks [expr {$index + 1}]]
      odb::dbObstruction_create $block $m3 $edge [$box yMin] [expr {$track + $m3_half}] [$box yMax]
    } else {
      set edge [$box xMin]
      set track [lindex $m3_tracks [lsearch -integer -sorted -bisect $m3_tracks [expr {$edge - $m3_half}]]]
      odb::dbObstruction_create $block $m3 [expr {$track - $m3_half}] [$box yMin] $edge [$box yMax]
    }
    puts [format "ROUTE M3 track at %.3f closed beside %s" [um $track] [$inst getName]]
  }

  # CLOCK NET RULES
  # With the tree's double-spacing rules on its nets, the global router stops
  # on one gcell edge (GRT-0229, usage 3,424 against a limit of 3,400), so
  # those nets are routed with the default rule.
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  puts "ROUTE $ruled clock nets set to the default rule"

  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage grt-initial

  # REPAIR AT GLOBAL ROUTE
  # With a margin on slew and load, since the first routed database kept ten
  # pins up to 13% over the slew limit after a plain repair here.
  repair_design -slew_margin $repair_margin -cap_margin $repair_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -max_passes 20
  repair_timing -hold -hold_margin 10

  # SHIFT MODE HOLD
  read_sdc [file join $root_dir flow constraints shift.sdc]
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_stage grt-shift
  repair_timing -hold -hold_margin 10
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt
  check_placement

  estimate_parasitics -global_routing
  report_stage grt
  report_cell_kinds grt
  report_port_buffers grt
  report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
  write_db $build_dir/5_1_grt.odb
  exit
}

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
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
# New buffers come without supplies.
global_connect
# The markers left go to the route-fix stage, which fails on any it cannot clear.
write_db $build_dir/5_route.odb
