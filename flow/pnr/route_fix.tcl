source [file join [file dirname [info script]] setup.tcl]
set_thread_count 6

set start [clock seconds]
set report_dir [file normalize $::env(ROUTE_REPORTS)]
read_physical
read_timing
read_db $build_dir/5_route.odb
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# MARKERS LEFT BY THE ROUTER
# The router's last report lists each violation as a type, its nets and a box.
set markers {}
set channel [open $report_dir/5_route_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set current $type
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list $current $layer $x0 $y0 $x1 $y1]
  } elseif {![regexp {^\s*srcs:} $line] && [string trim $line] ne ""} {
    close $channel
    error "unparsed line in 5_route_drc.rpt: $line"
  }
}
close $channel
puts "ROUTE-FIX [llength $markers] markers in 5_route_drc.rpt"

# TIE CELLS
# TIEHIx1 of the R flavour breaks LIG.LISD.S.7 and V0.S.1 inside its own
# layout (the kit's DRC deck on the cell alone), and the L flavour, of the
# same footprint and pins, is clean. The swap needs no new routing.
set tie_high [find_master {^TIEHIx1_ASAP7_75t_L$}]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TIEHIx1_ASAP7_75t_R"} {
    $inst swapMaster $tie_high
    incr swapped
  }
}
puts "ROUTE-FIX $swapped TIEHIx1 cells swapped to the L flavour"

# ELECTRICAL REPAIR
# Cells added by the hold repair at global route are never checked for slew,
# and routed wires come out longer than their estimate, so the first closure
# database kept two pins 1.4 ps over the slew limit. Slew and load are repaired
# here on extracted parasitics, new cells are placed with the others locked,
# and the nets of every changed cell are routed again below.
set spef $report_dir/5_2_route_before.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts [format "ROUTE-FIX before repair: slew %d, capacitance %d violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach corner {slow fast} {
  puts [format "ROUTE-FIX %-4s setup %.1f hold %.1f before repair" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

global_route -start_incremental
set route_fix_margin 10
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
repair_design -slew_margin $route_fix_margin -cap_margin $route_fix_margin

# The first closure database held hold at the fast corner to +1.5 ps (slot
# masks into the load selects, across two leaves), so hold is repaired to a
# small margin on the same parasitics.
repair_timing -hold -hold_margin 5

# On the second closure database these repairs took setup at the slow corner
# from +3.4 to -16.6 ps on estimated wires, so setup is repaired after them.
repair_timing -setup -repair_tns 100 -max_passes 10
foreach inst [$block getInsts] {
  if {[dict exists $cells_before $inst] && [lindex [dict get $cells_before $inst] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before $inst]} {
    dict set changed $inst 1
    continue
  }
  lassign [dict get $cells_before $inst] master location status
  $inst setPlacementStatus $status
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    dict set changed $inst 1
  }
}
puts "ROUTE-FIX electrical, hold and setup repair changed [dict size $changed] cells"
foreach corner {slow fast} {
  puts [format "ROUTE-FIX %-4s setup %.1f hold %.1f (new nets estimated)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# CELLS BY ROW
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc span_free {y x0 x1 self} {
  foreach entry [dict get $::rows $y] {
    lassign $entry left right inst
    if {$inst ne $self && $left < $x1 && $right > $x0} {
      return 0
    }
  }
  set core [$::block getCoreArea]
  return [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
}

# CELL MOVES
# Most markers that the router cannot clear are M1 spacing between pins of two
# abutting cells. One of the two moves along its row to the nearest place with
# a free site on both sides, at most 40 sites away, and its nets are routed
# again.
set site [dbu $site_width]
set moved {}
foreach marker $markers {
  lassign $marker type layer x0 y0 x1 y1
  set mx0 [dbu $x0]
  set my0 [dbu $y0]
  set mx1 [dbu $x1]
  set my1 [dbu $y1]
  set centre [expr {($mx0 + $mx1) / 2}]
  set done 0
  dict for {y entries} $rows {
    foreach entry $entries {
      lassign $entry left right inst
      set box [$inst getBBox]
      if {$done || [dict exists $moved $inst] || $left > $mx1 + $site || $right < $mx0 - $site
          || [$box yMin] > $my1 || [$box yMax] < $my0} {
        continue
      }
      set away [expr {($left + $right) / 2 < $centre ? -1 : 1}]
      for {set sites 1} {$sites <= 40 && !$done} {incr sites} {
        foreach direction [list $away [expr {-$away}]] {
          set step [expr {$direction * $sites * $site}]
          if {[span_free $y [expr {$left + $step - $site}] [expr {$right + $step + $site}] $inst]} {
            lassign [$inst getLocation] location_x location_y
            $inst setLocation [expr {$location_x + $step}] $location_y
            dict set moved $inst 1
            set index [lsearch -exact $entries $entry]
            dict set rows $y [lreplace $entries $index $index [list [expr {$left + $step}] [expr {$right + $step}] $inst]]
            puts [format "ROUTE-FIX %s on %s at (%.3f, %.3f): %s (%s) moved %+.3f um" $type $layer $x0 $y0 \
              [$inst getName] [[$inst getMaster] getName] [um $step]]
            set done 1
            break
          }
        }
      }
    }
  }
  if {!$done} {
    error "no cell beside the $type marker on $layer at ($x0, $y0) can move"
  }
}

# NETS TO ROUTE AGAIN
set rerouted 0
foreach inst [dict keys [dict merge $moved $changed]] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
check_placement
global_route -end_incremental
puts "ROUTE-FIX [dict size $moved] cells moved, [dict size $changed] changed by the repair, $rerouted nets to route again"

# DETAILED ROUTE
if {$rerouted > 0} {
  detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
}
set violations [expr {$rerouted > 0 ? [drt::detailed_route_num_drvs] : [llength $markers]}]
set antennas [check_antennas -report_file $report_dir/5_2_antennas.rpt]
puts "DRC route-fix $violations violations"
puts "ANTENNA route-fix $antennas violations"

# Timing is read at the final stage, from extracted parasitics.
puts "RUNTIME route-fix [expr {[clock seconds] - $start}] s"
global_connect
write_db $build_dir/5_2_route.odb
if {$violations > 0 || $antennas > 0} {
  error "$violations routing and $antennas antenna violations left"
}
