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

# MARKERS THAT THE ROUTER MISSED
# The router's last report can miss an M1 spacing fault between two objects
# that a fresh check of the written database finds. In the first release 1.3
# build two such markers, between the pins of one A2O1A1Ixp33 and the wire of
# its neighbour, failed sign-off with none in 5_route_drc.rpt, while sign-off
# passed the 746 markers that the same check found on M2 to M6. So the whole
# die is checked again, and each M1 marker with two or more sources joins the
# list.
proc check_markers {file} {
  set found {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set current $type
      set sources 0
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> names]} {
      set sources [llength $names]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      if {$sources >= 2 && $layer eq "M1"} {
        lappend found [list $current $layer $x0 $y0 $x1 $y1]
      }
    } elseif {[string trim $line] ne ""} {
      close $channel
      error "unparsed line in $file: $line"
    }
  }
  close $channel
  return $found
}

# The check runs in sessions of their own, one for each of eight strips of the
# die overlapping by 1 um, since one check of the whole die grew past 35 GB.
proc check_database {odb name} {
  set die [$::block getDieArea]
  set strips 8
  set width [expr {([$die dx] + $strips - 1) / $strips}]
  set overlap [dbu 1.0]
  set found {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set x0 [expr {max([$die xMin], [$die xMin] + $strip * $width - $overlap)}]
    set x1 [expr {min([$die xMax], [$die xMin] + ($strip + 1) * $width + $overlap)}]
    set script $::report_dir/$name.$strip.tcl
    set channel [open $script w]
    puts $channel "source [file join $::pnr_dir setup.tcl]"
    puts $channel "read_physical"
    puts $channel "read_db $odb"
    puts $channel "set_thread_count 6"
    puts $channel "drt::check_drc -box {$x0 [$die yMin] $x1 [$die yMax]} -output_file $::report_dir/$name.$strip.rpt"
    close $channel
    exec openroad -no_splash -exit $script > $::report_dir/$name.$strip.log 2>@1
    lappend found {*}[check_markers $::report_dir/$name.$strip.rpt]
  }
  return $found
}

set checked [check_database [file join $build_dir 5_route.odb] 5_2_check_drc]
lappend markers {*}$checked
puts "ROUTE-FIX [llength $checked] M1 markers between two objects in 5_2_check_drc.*.rpt"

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

# ELECTRICAL AND HOLD REPAIR
# Cells added by the hold repair at global route are never checked for slew,
# and routed wires come out longer than their estimate, so the first closure
# database kept two pins 1.4 ps over the slew limit and +1.5 ps of hold at the
# fast corner. Buffers added here would need the block routed again: the
# router's incremental pass redid every net and stood at 779,306 violations
# halfway. So the misses are mended on extracted parasitics by swapping cells
# between threshold flavours of one footprint, which keeps every wire. A slow
# pin's driver moves to a faster flavour, the launching cell of a short hold
# path to a slower one, and a swap that costs setup is taken back.
#
# Extraction drops the router's patches from the database it runs in, and the
# first database written after it here broke V1.M2.EN.2 16,523 times, so the
# routed database is extracted in a session of its own.
set spef $report_dir/5_2_route_before.spef
set channel [open $report_dir/5_2_extract.tcl w]
puts $channel "source [file join $pnr_dir setup.tcl]"
puts $channel "read_db [file join $build_dir 5_route.odb]"
puts $channel "extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]"
puts $channel "write_spef $spef"
close $channel
exec openroad -no_splash -exit $report_dir/5_2_extract.tcl > $report_dir/5_2_extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc report_fix {when} {
  puts [format "ROUTE-FIX %s: slew %d, capacitance %d violations, setup %.1f ps slow, hold %.1f ps fast" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

proc flavour_twin {master step} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return {}
  }
  set index [expr {[lsearch $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return {}
  }
  set twin [[ord::get_db] findMaster $stem[lindex $order $index]]
  if {$twin eq "NULL" || $twin eq {} || [$twin getWidth] != [$master getWidth]} {
    return {}
  }
  return $twin
}

# A swap stands when setup at the slow corner stays at or above its floor.
proc try_swap {inst step floor} {
  set master [$inst getMaster]
  set twin [flavour_twin $master $step]
  if {$twin eq {}} {
    return 0
  }
  $inst swapMaster $twin
  if {[sta::worst_slack -max -corner slow] < $floor} {
    $inst swapMaster $master
    return 0
  }
  puts "ROUTE-FIX [$inst getName] [$master getName] -> [$twin getName]"
  return 1
}

report_fix "before repair"
set setup_floor [expr {min(0.0, [sta::worst_slack -max -corner slow])}]
set swaps 0

# slow pins: the driver of each net with a pin over its limit
report_check_types -max_slew -violators -digits 4 > $report_dir/5_2_slew_before.rpt
set drivers {}
set channel [open $report_dir/5_2_slew_before.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
  }
}
close $channel
foreach inst [dict keys $drivers] {
  incr swaps [try_swap $inst 1 $setup_floor]
}

# long setup paths: below setup_margin at the slow corner, the cells that
# drive each of the worst paths move to a faster flavour, one at a time. A swap
# stands when it raises the slack at that path's endpoint, leaves the worst
# setup no lower, and keeps hold at the fast corner at or above its floor. The
# second closure run ended at +2.5 ps of setup at SS in sign-off, so a run whose
# extracted slack lands a few picoseconds lower would otherwise stay open.
set setup_margin 5.0
proc endpoint_slack {pin} {
  return [get_property $pin slack_max]
}
proc setup_swaps {margin} {
  set hold_floor [expr {min(3.0, [sta::worst_slack -min -corner fast])}]
  set swapped 0
  for {set round 0} {$round < 3 && [sta::worst_slack -max -corner slow] < $margin} {incr round} {
    set before $swapped
    # Paths go stale with the first swap, so their cells are listed first.
    set paths {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
      }
      lappend paths [list [get_full_name [get_property $path endpoint]] [lreverse $cells]]
    }
    foreach entry $paths {
      lassign $entry endpoint cells
      set pin [get_pins $endpoint]
      foreach inst $cells {
        if {[endpoint_slack $pin] >= $margin} {
          break
        }
        set master [$inst getMaster]
        set twin [flavour_twin $master 1]
        if {$twin eq {}} {
          continue
        }
        set slack [endpoint_slack $pin]
        set worst [sta::worst_slack -max -corner slow]
        $inst swapMaster $twin
        if {[endpoint_slack $pin] <= $slack || [sta::worst_slack -max -corner slow] < $worst
            || [sta::worst_slack -min -corner fast] < $hold_floor} {
          $inst swapMaster $master
          continue
        }
        puts "ROUTE-FIX [$inst getName] [$master getName] -> [$twin getName] for $endpoint"
        incr swapped
      }
    }
    if {$swapped == $before} {
      break
    }
  }
  report_fix "after $swapped setup swaps"
  return $swapped
}
incr swaps [setup_swaps $setup_margin]
# Hold swaps below may spend setup down to 1 ps, as the flow's slack at the
# slow corner read 0.4 ps above sign-off's at SS in the second closure run.
set setup_floor [expr {min(1.0, [sta::worst_slack -max -corner slow])}]

# short hold paths: the launching cell slower, or else a swap of the capturing
# flop or of its clock buffer that raises the worst hold, a few rounds
proc try_hold_swap {inst step floor} {
  set master [$inst getMaster]
  set twin [flavour_twin $master $step]
  if {$twin eq {}} {
    return 0
  }
  set hold [sta::worst_slack -min -corner fast]
  $inst swapMaster $twin
  if {[sta::worst_slack -max -corner slow] < $floor || [sta::worst_slack -min -corner fast] <= $hold} {
    $inst swapMaster $master
    return 0
  }
  puts "ROUTE-FIX [$inst getName] [$master getName] -> [$twin getName]"
  return 1
}

set hold_margin 3
for {set round 0} {$round < 6 && [sta::worst_slack -min -corner fast] < $hold_margin} {incr round} {
  # Paths go stale with the first swap, so their cells are listed first.
  set before $swaps
  set launches {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -slack_max $hold_margin] {
    set launch_pin [get_property $path startpoint]
    if {![get_property $launch_pin is_port]} {
      dict set launches [sta::sta_to_db_inst [get_cells -of_objects $launch_pin]] 1
    }
  }
  foreach inst [dict keys $launches] {
    incr swaps [try_swap $inst -1 $setup_floor]
  }
  if {$swaps == $before} {
    set captures {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20 -slack_max 0] {
      dict set captures [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    # the capturing flop, then the buffer that drives its clock pin, faster
    foreach inst [dict keys $captures] {
      foreach step {-1 1} {
        incr swaps [try_hold_swap $inst $step $setup_floor]
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        foreach term [[$clock_pin getNet] getITerms] {
          if {[$term isOutputSignal]} {
            incr swaps [try_hold_swap [$term getInst] 1 $setup_floor]
          }
        }
      }
    }
  }
  if {$swaps == $before} {
    break
  }
}
# setup again, with hold held at its new worst
incr swaps [setup_swaps $setup_margin]
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_fix "after $swaps swaps"
report_check_types -max_slew -violators -digits 4 > $report_dir/5_2_slew_after.rpt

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
global_route -start_incremental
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
      if {$done || $left > $mx1 + $site || $right < $mx0 - $site || [$box yMin] > $my1 || [$box yMax] < $my0} {
        continue
      }
      # two markers of one pair of pins share the move
      if {[dict exists $moved $inst]} {
        puts [format "ROUTE-FIX %s on %s at (%.3f, %.3f): %s already moved" $type $layer $x0 $y0 [$inst getName]]
        set done 1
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
foreach inst [dict keys $moved] {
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
puts "ROUTE-FIX [dict size $moved] cells moved, $rerouted nets to route again"

# DETAILED ROUTE
if {$rerouted > 0} {
  detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
}
set violations [expr {$rerouted > 0 ? [drt::detailed_route_num_drvs] : [llength $markers]}]
set antennas [check_antennas -report_file $report_dir/5_2_antennas.rpt]
global_connect
write_db $build_dir/5_2_route.odb

# The written database is checked again, since the router's view of its own
# work is what missed the markers.
if {[llength $checked] > 0} {
  set left [check_database [file join $build_dir 5_2_route.odb] 5_2_check_drc_after]
  puts "ROUTE-FIX [llength $left] M1 markers between two objects left in 5_2_check_drc_after.*.rpt"
  incr violations [llength $left]
}
puts "DRC route-fix $violations violations"
puts "ANTENNA route-fix $antennas violations"

# Timing is read at the final stage, from extracted parasitics.
puts "RUNTIME route-fix [expr {[clock seconds] - $start}] s"
if {$violations > 0 || $antennas > 0} {
  error "$violations routing and $antennas antenna violations left"
}
