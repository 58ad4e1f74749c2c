source [file join [file dirname [info script]] setup.tcl]

open_stage $build_dir/3_place_global.odb slow
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# ROWS AND MACROS
# Islands keep clear of the macro halos by the island's own size, and of the
# core edge, where the port registers and port buffers sit.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] $row]
}
set rows [lsort -real -index 0 $rows]

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set grow [expr {$macro_halo + $spare_macro_gap}]
    lappend keepouts [list [expr {[um [$box xMin]] - $grow}] [expr {[um [$box yMin]] - $grow}] \
      [expr {[um [$box xMax]] + $grow}] [expr {[um [$box yMax]] + $grow}]]
  }
}

proc allowed {x y} {
  lassign $::core_box x0 y0 x1 y1
  set inset $::spare_edge_inset
  if {$x < $x0 + $inset || $x > $x1 - $inset || $y < $y0 + $inset || $y > $y1 - $inset} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

# Nearest allowed point, searched ring by ring on a 0.5 um grid.
proc snap {x y} {
  for {set ring 0} {$ring <= 60} {incr ring} {
    set best {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set dy [expr {$ring - abs($dx)}]
      foreach sy [lsort -unique [list $dy [expr {-$dy}]]] {
        set px [expr {$x + 0.5 * $dx}]
        set py [expr {$y + 0.5 * $sy}]
        if {[allowed $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

# STANDARD-CELL AREA
# Points 1 um apart on every row's centre line, outside the macro halos.
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
      [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
  }
}
set samples {}
foreach row $rows {
  lassign $row y x0 x1
  set yc [expr {$y + $row_height / 2}]
  for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 1.0}]} {
    set inside 0
    foreach box $halo_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $yc > $by0 && $yc < $by1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend samples [list $x $yc]
    }
  }
}

# Each point keeps its distance to the nearest island so far.
proc cover {island} {
  lassign $island ix iy
  set worst 0
  set worst_point {}
  set index 0
  foreach point $::samples distance $::reaches {
    set d [expr {abs([lindex $point 0] - $ix) + abs([lindex $point 1] - $iy)}]
    if {$d < $distance} {
      lset ::reaches $index $d
      set distance $d
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_point $point
    }
    incr index
  }
  return [list $worst $worst_point]
}
set reaches [lrepeat [llength $samples] 1e9]

# BASE LATTICE
# Points (x0 + i dx, y0 + j dy) with i + j even, anchored on the core edges,
# leave no point of the core farther than max(dx, dy) from one of them.
lassign $core_box cx0 cy0 cx1 cy1
set columns [expr {int(ceil(($cx1 - $cx0) / $spare_radius))}]
set lines [expr {int(ceil(($cy1 - $cy0) / $spare_radius))}]
set step_x [expr {($cx1 - $cx0) / $columns}]
set step_y [expr {($cy1 - $cy0) / $lines}]
set islands {}
set hot_candidates {}
for {set i 0} {$i <= $columns} {incr i} {
  for {set j 0} {$j <= $lines} {incr j} {
    set x [expr {$cx0 + $i * $step_x}]
    set y [expr {$cy0 + $j * $step_y}]
    if {($i + $j) % 2} {
      lappend hot_candidates [list $x $y]
      continue
    }
    set point [snap $x $y]
    if {$point eq {}} {
      continue
    }
    set near 0
    foreach island $islands {
      if {abs([lindex $island 0] - [lindex $point 0]) + abs([lindex $island 1] - [lindex $point 1]) < $step_x / 2} {
        set near 1
      }
    }
    if {!$near} {
      lappend islands $point
    }
  }
}
set base_islands [llength $islands]

# GAPS
# A lattice point moved off a macro or the core edge can leave a corner
# uncovered: add an island at the worst point until the lattice's own reach
# holds.
foreach island $islands {
  lassign [cover $island] worst_reach worst
}
set gap_islands 0
while {$worst_reach > max($step_x, $step_y) + $spare_slack / 2} {
  set point [snap {*}$worst]
  if {$point eq {} || [incr gap_islands] > 20} {
    error "cannot cover [join $worst ,] ([format %.1f $worst_reach] um from the nearest island)"
  }
  lappend islands $point
  lassign [cover $point] worst_reach worst
}

# HOT ISLANDS
# The load ports and the store check take most late changes, so the odd
# lattice points get an island where their registers are densest. The budget
# keeps the spares under spare_share_max of the logic cells.
set hot {}
set logic_cells 0
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "logic"} {
    incr logic_cells
  }
  if {[regexp "^([join $spare_hot_units |])\\." [plain_name [$inst getName]]]} {
    set box [$inst getBBox]
    lappend hot [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set island_cells 0
foreach {role master count} $spare_mix {
  incr island_cells $count
}
set cell_area [expr {$row_height * [llength $samples]}]
set diamond [expr {2.0 * $step_x * $step_y}]
set mean_hot [expr {[llength $hot] * $diamond / $cell_area}]
set scored {}
foreach candidate $hot_candidates {
  lassign $candidate x y
  set count 0
  foreach register $hot {
    if {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y) <= ($step_x + $step_y) / 2} {
      incr count
    }
  }
  if {$count >= $spare_hot_factor * $mean_hot} {
    lappend scored [list $count $x $y]
  }
}
set budget [expr {int($spare_share_max * $logic_cells / $island_cells) - [llength $islands]}]
set hot_islands 0
foreach candidate [lsort -integer -decreasing -index 0 $scored] {
  if {$hot_islands >= $budget} {
    break
  }
  set point [snap {*}[lrange $candidate 1 2]]
  if {$point eq {}} {
    continue
  }
  lappend islands $point
  incr hot_islands
}

# ISLAND CELLS
# Each island is two rows high with a flop at its point in each row, the
# other cells towards the middle of the core, clear of the taps, and fixed, so that no later legalization moves it. Inputs are
# tied low through the island's own tie cells, a tie for every tie_run_loads
# inputs, and outputs are left open.
set site_width_dbu [dbu $site_width]
set tie_master [find_master $tie_low_pattern]
foreach term [$tie_master getMTerms] {
  if {[$term getSigType] eq "SIGNAL"} {
    set tie_pin [$term getName]
  }
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    if {![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_left {row left width} {
  set y [lindex [[lindex $row 3] getOrigin] 1]
  set low [dbu [lindex $row 1]]
  set high [dbu [lindex $row 2]]
  for {set step 0} {$step < 400} {incr step} {
    set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $::site_width_dbu}]
    set start [expr {$left + $shift}]
    if {$start < $low || $start + $width > $high} {
      continue
    }
    set clash 0
    if {[dict exists $::taken $y]} {
      foreach span [dict get $::taken $y] {
        if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
          set clash 1
          break
        }
      }
    }
    if {!$clash} {
      return $start
    }
  }
  error "no free span of [um $width] um in the row at [um $y] um"
}

proc snap_site {row x} {
  set origin [lindex [[lindex $row 3] getOrigin] 0]
  return [expr {$origin + ($x - $origin) / $::site_width_dbu * $::site_width_dbu}]
}

set offset [expr {[[find_master "^[lindex $spare_mix 1]\$"] getWidth] / 2}]
set inputs_per_island 0
set plan {{} {}}
set half 0
foreach {role master_name count} $spare_mix {
  set master [find_master "^$master_name\$"]
  for {set k 0} {$k < $count} {incr k} {
    lset plan $half [concat [lindex $plan $half] [list [list $role$k $master]]]
    set half [expr {1 - $half}]
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {SIGNAL CLOCK} && [$term getIoType] eq "INPUT"} {
        incr inputs_per_island
      }
    }
  }
}
set tie_count [expr {($inputs_per_island + $tie_run_loads - 1) / $tie_run_loads}]
for {set group 0} {$group < $tie_count} {incr group} {
  lset plan [expr {$group % 2}] [concat [lindex $plan [expr {$group % 2}]] [list [list tie$group $tie_master]]]
}

proc build_island {name x y} {
  global block rows row_height tie_count plan offset cx0 cx1 taken tie_pin gates spares ties tie_run_loads

  set pair {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1
    if {$x >= $row_x0 && $x <= $row_x1 && abs($row_y + $row_height - $y) < $row_height} {
      lappend pair $row
    }
  }
  if {[llength $pair] < 2} {
    error "$name at [format %.2f,%.2f $x $y] has no two rows"
  }
  set tie_nets {}
  for {set group 0} {$group < $tie_count} {incr group} {
    lappend tie_nets [odb::dbNet_create $block ${name}_low$group]
  }
  set inputs {}
  foreach half {0 1} {
    set row [lindex $pair $half]
    set width 0
    foreach cell [lindex $plan $half] {
      incr width [[lindex $cell 1] getWidth]
    }
    set cells [lindex $plan $half]
    set start [expr {[dbu $x] - $offset}]
    if {$x > ($cx0 + $cx1) / 2} {
      set cells [lreverse $cells]
      set start [expr {[dbu $x] + $offset - $width}]
    }
    set left [free_left $row [snap_site $row $start] $width]
    dict lappend taken [lindex [[lindex $row 3] getOrigin] 1] [list $left [expr {$left + $width}]]
    foreach cell $cells {
      lassign $cell role master
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient [[lindex $row 3] getOrient]
      $inst setLocation $left [lindex [[lindex $row 3] getOrigin] 1]
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      if {[regexp {^tie(\d+)} $role -> group]} {
        [$inst findITerm $tie_pin] connect [lindex $tie_nets $group]
        incr ties
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term getSigType] in {SIGNAL CLOCK} && [$term getIoType] eq "INPUT"} {
          lappend inputs $term
        }
      }
      if {![regexp {^DFF} [$master getName]]} {
        lappend gates $inst
      }
      incr spares
    }
  }
  set position 0
  foreach term $inputs {
    $term connect [lindex $tie_nets [expr {$position / $tie_run_loads}]]
    incr position
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}

set gates {}
set spares 0
set ties 0
set index 0
foreach point [lsort -real -index 1 [lsort -real -index 0 $islands]] {
  build_island [format "spare_i%02d" $index] {*}$point
  incr index
}

# LAST GAPS
# Tap clearance can move a flop off its island's point, so the reach is
# measured again from the flops, and an island is added at the worst point
# until it holds with the slack.
proc flop_reach {} {
  set ::reaches [lrepeat [llength $::samples] 1e9]
  set result {0 {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_i\d+_dff} [$inst getName]]} {
      set box [$inst getBBox]
      set result [cover [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]]
    }
  }
  return $result
}
lassign [flop_reach] worst_reach worst
while {$worst_reach > $spare_reach - $spare_slack} {
  set point [snap {*}$worst]
  if {$point eq {} || [incr gap_islands] > 20} {
    error "cannot cover [join $worst ,] ([format %.1f $worst_reach] um from the nearest spare flop)"
  }
  build_island [format "spare_i%02d" $index] {*}$point
  incr index
  lassign [flop_reach] worst_reach worst
}

# Supplies are joined before the gates are made dont_touch, since
# global_connect leaves a dont_touch instance as it is.
global_connect
foreach inst $gates {
  $inst setDoNotTouch 1
}

# REPORTS
if {$worst_reach > $spare_reach} {
  error "a point at [join $worst ,] lies [format %.1f $worst_reach] um from the nearest spare flop"
}
puts [format "SPARES %d islands (%d on the lattice, %d for gaps, %d where the load ports and store check lie)" \
  $index $base_islands $gap_islands $hot_islands]
puts [format "SPARES %d spare cells, %.2f%% of %d logic cells, %d tie cells" \
  $spares [expr {100.0 * $spares / $logic_cells}] $logic_cells $ties]
puts [format "SPARES worst reach %.1f um to a spare flop at %s, from %d points of the standard-cell area" \
  $worst_reach [join $worst ,] [llength $samples]]
report_cell_kinds spares

write_db $build_dir/3_spares.odb
