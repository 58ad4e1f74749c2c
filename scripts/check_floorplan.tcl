set root_dir [file normalize [file join [file dirname [info script]] ..]]
source $root_dir/flow/pnr/setup.tcl

if {![info exists ::env(CHECK_DATABASE)]} {
  puts "FAIL setup: CHECK_DATABASE names no database"
  exit 1
}
set database $::env(CHECK_DATABASE)

# TARGETS
set utilization_target 0.48
set utilization_tolerance 0.015        ;# absolute, the netlist may move a little after the outline freezes
set aspect_target 1.6
set aspect_tolerance 0.005
set chain_target 8
set chain_spread 0.10
set pin_rules {
  {^(ld0|ld1|st_addr|st_data|st_free|rg|inv)_} west {M4 M6}
  {^lw_} east {M4 M6}
  {^(s_axi_|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$)} north {M5}
  {^(scan_en$|scan_in|scan_out)} south {M5}
}

source [file join [file dirname [info script]] verdict.tcl]

# A check that cannot run fails.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL $item: cannot run ($message)"
    incr ::failed
  }
}

read_physical
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc wrapper {inst} {
  regexp {(u_[a-z0-9_]+)[./]u_macro$} [plain_name [$inst getName]] -> name
  return $name
}

# UTILIZATION
# Starting utilization is the netlist's cell area with scan flops, plus the
# macros, over the core. The netlist is read as text beside the database.
check utilization {
  set problems {}
  set text [read [open $netlist]]
  set cell_area 0.0
  set macro_area 0.0
  foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?[^\s(]+\s*\(} $text] {
    set lef [[ord::get_db] findMaster $master]
    if {$lef eq "NULL"} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin ne {}} {
      set lef $twin
    }
    set area [expr {[um [$lef getWidth]] * [um [$lef getHeight]]}]
    if {[$lef isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set starting [expr {($cell_area + $macro_area) / $core_area}]
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set placed [expr {$placed_area / $core_area}]
  if {$target_utilization != $utilization_target} {
    lappend problems "settings ask for [expr {100 * $target_utilization}]%, the target is [expr {100 * $utilization_target}]%"
  }
  if {abs($starting - $utilization_target) > $utilization_tolerance} {
    lappend problems [format "starting utilization %.2f%% is outside %.1f%% +- %.1f points; rerun make outline" \
      [expr {100 * $starting}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
  }
  verdict utilization $problems [format "starting %.2f%% ((%.1f + %.1f) / %.1f um2), now %.1f%% with taps and repair" \
    [expr {100 * $starting}] $cell_area $macro_area $core_area [expr {100 * $placed}]]
}

# OUTLINE
check outline {
  set problems {}
  set width [expr {$core_x1 - $core_x0}]
  set height [expr {$core_y1 - $core_y0}]
  set aspect [expr {$height / $width}]
  if {abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target} {
    lappend problems [format "core aspect %.4f, target %.2f" $aspect $aspect_target]
  }
  if {$height <= $width} {
    lappend problems "long edges are not west and east"
  }
  if {abs($width - $core_width) > 0.001 || abs($height - $core_height) > 0.001} {
    lappend problems [format "core %.3f x %.3f differs from the outline settings %.3f x %.3f" $width $height $core_width $core_height]
  }
  verdict outline $problems [format "core %.3f x %.3f um, aspect %.4f" $width $height $aspect]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

check macros {
  set problems {}
  set expected {u_ld0_data u_ld0_tag u_ld1_data u_ld1_tag u_recovery0 u_recovery1 u_commit_data u_commit_tag}
  set found [lsort [lmap inst $macros {wrapper $inst}]]
  if {$found ne [lsort $expected]} {
    lappend problems "macros found: $found"
  }
  foreach inst $macros {
    set name [wrapper $inst]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {abs(fmod($x0 - $core_x0 + 1e-6, $site_width)) > 2e-6 || abs(fmod($y0 - $core_y0 + 1e-6, $row_height)) > 2e-6} {
      lappend problems [format "%s at (%.3f, %.3f) is off the site and row grid" $name $x0 $y0]
    }
    if {$x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 || $y1 > $core_y1} {
      lappend problems "$name lies outside the core"
    }
    set west [regexp {^u_(ld[01]_|recovery)} $name]
    if {$west} {
      if {$orient ne "MY"} {
        lappend problems "$name is $orient, a west macro must be MY so its pins face east"
      }
      if {abs($x0 - $core_x0) > 0.001} {
        lappend problems [format "%s is %.3f um off the west core edge" $name [expr {$x0 - $core_x0}]]
      }
    } else {
      if {$orient ne "R0"} {
        lappend problems "$name is $orient, an east macro must be R0 so its pins face west"
      }
      if {$core_x1 - $x1 < $commit_inset_min} {
        lappend problems [format "%s leaves %.2f um for the line buffer strip" $name [expr {$core_x1 - $x1}]]
      }
      if {$y0 > $core_mid_y + 0.5 * ($core_y1 - $core_y0) / 3 || $y1 < $core_mid_y - 0.5 * ($core_y1 - $core_y0) / 3} {
        lappend problems "$name is not near the middle of the east edge"
      }
    }
    switch -regexp -- $name {
      {^u_ld0_} {
        if {$y0 < $core_mid_y} { lappend problems "$name is not in the north half" }
      }
      {^u_ld1_} {
        if {$y1 > $core_mid_y} { lappend problems "$name is not in the south half" }
      }
      {^u_recovery} {
        if {abs(($y0 + $y1) / 2 - $core_mid_y) > ($core_y1 - $core_y0) / 6} {
          lappend problems "$name is not near the middle of the west edge"
        }
      }
    }
  }

  # Corner pairs stand within one period of rows and M4 tracks (the macro pins sit on M4 tracks)
  # of the north and south edges. No macro lies across the west middle.
  set m4_pitch [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set m4_pitch [um [expr {[lindex $m4_pitch 1] - [lindex $m4_pitch 0]}]]
  set edge_gap_limit $row_height
  while {abs(fmod($edge_gap_limit + 1e-6, $m4_pitch)) > 2e-6} {
    set edge_gap_limit [expr {$edge_gap_limit + $row_height}]
  }
  set top [tcl::mathfunc::max {*}[lmap inst $macros {um [[$inst getBBox] yMax]}]]
  set bottom [tcl::mathfunc::min {*}[lmap inst $macros {um [[$inst getBBox] yMin]}]]
  if {$core_y1 - $top >= $edge_gap_limit} {
    lappend problems [format "the north-west pair leaves %.3f um to the north edge, %.3f um or more" [expr {$core_y1 - $top}] $edge_gap_limit]
  }
  if {$bottom - $core_y0 >= $edge_gap_limit} {
    lappend problems [format "the south-west pair leaves %.3f um to the south edge, %.3f um or more" [expr {$bottom - $core_y0}] $edge_gap_limit]
  }
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 + 1.0 && $y1 > $core_mid_y - $west_middle_free / 2 && $y0 < $core_mid_y + $west_middle_free / 2} {
      lappend problems "[wrapper $inst] blocks the middle of the west edge"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend problems "[wrapper $inst] overlaps [wrapper $other]"
      }
    }
  }
  verdict macros $problems "[llength $macros] macros, west MY and flush, east R0, on the placement grid"
}

# KEEP-OUTS
# Every macro has a halo, and a soft blockage for hold buffers along its pin edge.
check keep-outs {
  set problems {}
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [box_um [$blockage getBBox]]
    }
  }
  foreach inst $macros {
    set name [wrapper $inst]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend problems "$name has no halo"
    } elseif {[um [$halo xMin]] < $macro_halo - 0.001 || [um [$halo yMin]] < $macro_halo - 0.001
              || [um [$halo xMax]] < $macro_halo - 0.001 || [um [$halo yMax]] < $macro_halo - 0.001} {
      lappend problems "$name has a halo under $macro_halo um"
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set pin_x [expr {[$inst getOrient] eq "MY" ? $x1 : $x0}]
    set channel 0
    foreach box $soft {
      lassign $box bx0 by0 bx1 by1
      set near [expr {[$inst getOrient] eq "MY" ? abs($bx0 - $pin_x - $macro_halo) : abs($pin_x - $macro_halo - $bx1)}]
      if {$near < 0.06 && $by0 <= $y0 + 0.001 && $by1 >= $y1 - 0.001 && $bx1 - $bx0 >= 1.0} {
        set channel 1
      }
    }
    if {!$channel} {
      lappend problems "$name has no hold buffer channel along its pin edge"
    }
  }
  # No standard cell inside a halo, judged once the cells are legalized, since
  # global placement only spreads density.
  set site [dbu $site_width]
  set row [dbu $row_height]
  set legal 1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      if {($x - [$core xMin]) % $site != 0 || ($y - [$core yMin]) % $row != 0} {
        set legal 0
        break
      }
    }
  }
  set intruders 0
  foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set halo [$macro getHalo]
      if {$halo eq "NULL"} {
        continue
      }
      set outer [$macro getBBox]
      if {[$box xMax] > [$outer xMin] - [$halo xMin] && [$box xMin] < [$outer xMax] + [$halo xMax]
          && [$box yMax] > [$outer yMin] - [$halo yMin] && [$box yMin] < [$outer yMax] + [$halo yMax]
          && ![regexp {TAPCELL} [[$inst getMaster] getName]]} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    lappend problems "$intruders cells inside macro halos"
  }
  if {!$legal} {
    puts "NOTE keep-outs: cells are not legalized yet, so cells inside halos are not counted"
  }
  verdict keep-outs $problems "[llength $macros] halos of $macro_halo um, [llength $soft] hold buffer channels"
}

# PINS
check pins {
  set problems {}
  set die_x1 [um [$die xMax]]
  set die_y1 [um [$die yMax]]
  set count 0
  set west_blocked {}
  foreach inst $macros {
    if {[$inst getOrient] eq "MY"} {
      lappend west_blocked [box_um [$inst getBBox]]
    }
  }
  foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    set name [plain_name [$term getName]]
    set rule {}
    foreach {pattern edge layers} $pin_rules {
      if {[regexp $pattern $name]} {
        set rule [list $edge $layers]
        break
      }
    }
    if {$rule eq {}} {
      lappend problems "$name has no stated edge"
      continue
    }
    lassign $rule edge layers
    set pins [$term getBPins]
    if {[llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0} {
      lappend problems "$name is not placed"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box] x0 y0 x1 y1
    set on [dict create west [expr {$x0 <= 0.001}] east [expr {$x1 >= $die_x1 - 0.001}] \
      south [expr {$y0 <= 0.001}] north [expr {$y1 >= $die_y1 - 0.001}]]
    if {![dict get $on $edge]} {
      lappend problems [format "%s at (%.3f, %.3f) is not on the %s edge" $name $x0 $y0 $edge]
    }
    if {$layer ni $layers} {
      lappend problems "$name is on $layer, the $edge edge uses [join $layers { and }]"
    }
    set y [expr {($y0 + $y1) / 2}]
    set x [expr {($x0 + $x1) / 2}]
    if {[regexp {^ld0_} $name] && $y < $core_mid_y} {
      lappend problems "$name is in the south half"
    }
    if {[regexp {^ld1_} $name] && $y > $core_mid_y} {
      lappend problems "$name is in the north half"
    }
    if {[regexp {^(core|cfg)_(clk|rst_n)$} $name] && abs($x - $die_x1 / 2) > $die_x1 / 6} {
      lappend problems "$name is not in the middle of the north edge"
    }
    if {$edge eq "west" && $layer eq "M4"} {
      foreach box $west_blocked {
        if {$y > [lindex $box 1] && $y < [lindex $box 3]} {
          lappend problems "$name is on M4 in front of a macro"
        }
      }
    }
    incr count
  }
  verdict pins $problems "$count ports on their edges and layers"
}

# SCAN
# Spare flops stay plain flops off the chains. Their spare_ prefix alone lets
# them through here, which is safe only while make check-spares passes on the
# same database, since that check ties their clocks and keeps every spare pin
# off the scan nets.
check scan {
  set problems {}
  set scan_enable [[$block findBTerm scan_en] getNet]
  set flops 0
  set gates 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && [cell_kind $inst] eq "spare"} {
      incr spare_flops
    } elseif {[regexp {^DFF} $master]} {
      lappend problems "[plain_name [$inst getName]] is a $master, not a scan flop"
    } elseif {[regexp {^SDF} $master]} {
      incr flops
      if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        lappend problems "[plain_name [$inst getName]] has SE off scan_en"
      }
    } elseif {[regexp {^ICG} $master]} {
      incr gates
      if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        lappend problems "clock gate [plain_name [$inst getName]] has SE off scan_en"
      }
    }
  }
  verdict scan $problems "$flops scan flops, $gates clock gates on scan_en, $spare_flops spare flops off the chains"
}

# CHAINS
# Before stitching every shift input hangs on one tie net, so the count and
# balance are judged only once that net is gone. A link may pass through port
# and hold buffers, so each step searches the buffers below a net for the next
# shift input or the chain's scan_out port.
proc chain_next {net chain} {
  set queue [list $net]
  set visited {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $visited $current]} {
      continue
    }
    dict set visited $current 1
    foreach term [$current getITerms] {
      set pin [[$term getMTerm] getName]
      set master [[[$term getInst] getMaster] getName]
      if {($pin eq "SI" && [regexp {^SDF} $master]) || ($pin eq "D" && [regexp {^DLL} $master])} {
        return [list cell $term]
      }
    }
    foreach out [$current getBTerms] {
      if {[plain_name [$out getName]] eq "scan_out\[$chain\]"} {
        return [list end {}]
      }
    }
    foreach term [$current getITerms] {
      if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

check chains {
  set problems {}
  set tie [$block findNet scan_shift_low]
  if {$tie ne "NULL"} {
    puts "NOTE chains: not stitched yet ([expr {[llength [$tie getITerms]] - 1}] shift inputs tied low), judged after stitching"
    incr ::passed
  } else {
    set lengths {}
    set seen 0
    for {set chain 0} {$chain < $chain_target} {incr chain} {
      set port [$block findBTerm "scan_in\[$chain\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] is missing or unconnected"
        continue
      }
      set net [$port getNet]
      set length 0
      set ended 0
      for {set step 0} {$step < 100000} {incr step} {
        lassign [chain_next $net $chain] kind next
        if {$kind ne "cell"} {
          set ended [expr {$kind eq "end"}]
          break
        }
        set inst [$next getInst]
        if {[regexp {^SDF} [[$inst getMaster] getName]]} {
          incr length
          set net [[$inst findITerm QN] getNet]
        } else {
          set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
          break
        }
      }
      if {!$ended} {
        lappend problems "chain $chain does not reach scan_out\[$chain\] after $length flops"
      }
      lappend lengths $length
      incr seen $length
    }
    set total 0
    foreach inst [$block getInsts] {
      if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        incr total
      }
    }
    if {$seen != $total} {
      lappend problems "chains hold $seen of $total scan flops"
    }
    if {[llength $lengths] == $chain_target} {
      set longest [tcl::mathfunc::max {*}$lengths]
      set shortest [tcl::mathfunc::min {*}$lengths]
      if {$longest == 0 || ($longest - $shortest) > $chain_spread * $longest} {
        lappend problems "chain lengths $shortest to $longest differ by more than [expr {100 * $chain_spread}]%"
      }
    }
    verdict chains $problems "[llength $lengths] chains of [join $lengths {, }] flops"
  }
}

# ROUTING LAYERS
check layers {
  set problems {}
  set min_level [$block getMinRoutingLayer]
  set max_level [$block getMaxRoutingLayer]
  set m1 [[$tech findLayer M1] getRoutingLevel]
  set m7 [[$tech findLayer M7] getRoutingLevel]
  if {$max_routing_layer ne "M7" || [[$tech findLayer $min_routing_layer] getRoutingLevel] < $m1} {
    lappend problems "settings route signals on $min_routing_layer to $max_routing_layer, not within M1 to M7 up to M7"
  }
  if {$max_level != $m7 || $min_level < $m1 || $min_level > $max_level} {
    lappend problems "the database routes levels $min_level to $max_level, not within M1 to M7 up to M7"
  }

  # reserved M7 tracks
  set m7_layer [$tech findLayer M7]
  set half [expr {[$m7_layer getWidth] / 2}]
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set index 0
  set reserved {}
  set free {}
  set missing 0
  set blocked_free 0
  foreach x [[$block findTrackGrid $m7_layer] getGridX] {
    set covered 0
    foreach box $obstructions {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x - $half && $bx1 >= $x + $half && $by0 <= [$die yMin] && $by1 >= [$die yMax]} {
        set covered 1
      } elseif {$bx0 < $x + $half && $bx1 > $x - $half && $index % $reserved_every != $reserved_phase} {
        incr blocked_free
      }
    }
    if {$index % $reserved_every == $reserved_phase} {
      lappend reserved $x
      if {!$covered} {
        incr missing
      }
    } else {
      lappend free $x
    }
    incr index
  }
  if {$reserved_every != 3} {
    lappend problems "settings reserve every ${reserved_every}th M7 track, not every third"
  }
  if {$missing > 0} {
    lappend problems "$missing of [llength $reserved] reserved M7 tracks have no full-height obstruction"
  }
  if {$blocked_free > 0} {
    lappend problems "$blocked_free obstructions reach into free M7 tracks"
  }

  # Supply wires lie on M1, M2, M8 and M9 only, and the M7 part of every
  # stack via on a free track.
  set free_set [dict create]
  foreach x $free {
    dict set free_set $x 1
  }
  set wires 0
  set stacks 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M1 M2 M8 M9}} {
            lappend problems "[$net getName] has a $layer wire at ([um [$box xMin]], [um [$box yMin]])"
          }
          incr wires
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M7"} {
            continue
          }
          set centre [expr {$via_x + ([$shape xMin] + [$shape xMax]) / 2}]
          if {![dict exists $free_set $centre] || [$shape xMax] - [$shape xMin] > [$m7_layer getWidth]} {
            lappend problems [format "%s via M7 part at x %.3f is not on a free M7 track" [$net getName] [um $centre]]
          }
          incr stacks
        }
      }
    }
  }
  verdict layers $problems [format "signals on levels %d to %d, %d of %d M7 tracks reserved, %d supply wires, %d via stack M7 parts on free tracks" \
    $min_level $max_level [llength $reserved] $index $wires $stacks]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
