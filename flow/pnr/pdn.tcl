source [file join [file dirname [info script]] setup.tcl]

read_physical
read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

source $pnr_dir/grid_plan.tcl

# COMMIT MACROS
# Rows beside the commit macros end at their halo, so those rails are fed from
# one side over up to 14 um, and the logic there draws about four times the
# mean current. The first sign-off run peaked there (13.9 mV). A pair on each
# side of the commit macros feeds those rails at both ends.
set commit_box [[find_macro fakeregfile_128x64 u_commit_data] getBBox]
set side_pairs [list [expr {[um [$commit_box xMin]] - $macro_halo - $side_pair_offset}] \
  [expr {[um [$commit_box xMax]] + $macro_halo + $side_pair_offset}]]
foreach centre $side_pairs {
  foreach other [concat $pair_centres $extra_pair_x] {
    if {abs($centre - $other) < 2 * $pair_gap} {
      error [format "the pair at x %.2f beside the commit macros overlaps the pair at x %.2f" $centre $other]
    }
  }
  grid_note [format "pair at x %.2f beside the commit macros" $centre]
}
foreach line $grid_lines {
  puts "GRID $line"
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# Straps stay on M8 and M9. The rails reach them through the stacks below,
# since pdngen would draw each stack as wide as its strap across reserved M7 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Offsets place the first strap's centre, from the core origin.
set m9_offset [expr {[lindex $pair_centres 0] - $pair_gap / 2 - $core_x0}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$pair_gap - $strap_width}] \
  -pitch $strap_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$pair_gap - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$extra_pair_x - $pair_gap / 2 - $core_x0}] -number_of_straps 1 -starts_with POWER \
  -extend_to_boundary
foreach centre $side_pairs {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$pair_gap - $strap_width}] \
    -pitch $strap_pitch -offset [expr {$centre - $pair_gap / 2 - $core_x0}] -number_of_straps 1 -starts_with POWER \
    -extend_to_boundary
}

# A row in R0 has its VDD rail on top.
set row [lindex [$block getRows] 0]
set row_y [expr {[um [lindex [$row getOrigin] 1]] - $core_y0}]
set vdd_rail [expr {fmod($row_y + ([$row getOrient] eq "R0" ? $row_height : 0.0), 2 * $row_height)}]
set m8_offset [expr {$vdd_rail + round(($m8_pitch / 2 - $vdd_rail) / (2 * $row_height)) * 2 * $row_height}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pair_gap - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# STACK VIAS
# One cut a level, each metal drawn to its minimum area in its own direction.
proc stack_via {name bottom bottom_box cut cut_box top top_box} {
  set via [odb::dbVia_create $::block $name]
  foreach {layer box} [list $bottom $bottom_box $cut $cut_box $top $top_box] {
    lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $via [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  return $via
}
set stack_vias [dict create \
  M2 [stack_via pg_stack_v2 M2 {-0.014 -0.009 0.014 0.009} V2 {-0.009 -0.009 0.009 0.009} M3 {-0.009 -0.019 0.009 0.019}] \
  M3 [stack_via pg_stack_v3 M3 {-0.009 -0.019 0.009 0.019} V3 {-0.009 -0.012 0.009 0.012} M4 {-0.042 -0.012 0.042 0.012}] \
  M4 [stack_via pg_stack_v4 M4 {-0.042 -0.012 0.042 0.012} V4 {-0.012 -0.012 0.012 0.012} M5 {-0.012 -0.042 0.012 0.042}] \
  M5 [stack_via pg_stack_v5 M5 {-0.012 -0.042 0.012 0.042} V5 {-0.012 -0.016 0.012 0.016} M6 {-0.035 -0.016 0.035 0.016}] \
  M6 [stack_via pg_stack_v6 M6 {-0.035 -0.016 0.035 0.016} V6 {-0.016 -0.016 0.016 0.016} M7 {-0.016 -0.035 0.016 0.035}] \
  M7 [stack_via pg_stack_v7 M7 {-0.016 -0.035 0.016 0.035} V7 {-0.016 -0.016 0.016 0.016} M8 {-0.095 -0.020 0.095 0.020}] \
  M8 [stack_via pg_stack_v8 M8 {-0.095 -0.020 0.095 0.020} V8 {-0.020 -0.020 0.020 0.020} M9 {-0.020 -0.020 0.020 0.020}]]

# SHAPES ON THE GRID
proc net_boxes {net layer} {
  set boxes {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# The Tcl binding of dbTransform::apply cannot take a Rect, so the four
# orientations in use are written out.
proc place_box {frame orient x0 y0 x1 y1} {
  set fx0 [$frame xMin]
  set fy0 [$frame yMin]
  set fx1 [$frame xMax]
  set fy1 [$frame yMax]
  switch $orient {
    R0 {return [list [expr {$fx0 + $x0}] [expr {$fy0 + $y0}] [expr {$fx0 + $x1}] [expr {$fy0 + $y1}]]}
    MY {return [list [expr {$fx1 - $x1}] [expr {$fy0 + $y0}] [expr {$fx1 - $x0}] [expr {$fy0 + $y1}]]}
    MX {return [list [expr {$fx0 + $x0}] [expr {$fy1 - $y1}] [expr {$fx0 + $x1}] [expr {$fy1 - $y0}]]}
    R180 {return [list [expr {$fx1 - $x1}] [expr {$fy1 - $y1}] [expr {$fx1 - $x0}] [expr {$fy1 - $y0}]]}
  }
  error "macro orientation $orient is not handled"
}

proc macro_pin_boxes {net} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set frame [$inst getBBox]
    set orient [$inst getOrient]
    foreach term [[$inst getMaster] getMTerms] {
      if {[$term getName] ne $net} {
        continue
      }
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M4"} {
            continue
          }
          lappend boxes [place_box $frame $orient [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# STACK SITES
# Stacks stand on free M7 tracks, one on every sixth track, where a strap
# crosses a rail or a macro supply pin of its own net. A stack stops at a strap
# of its own net on M8 and is left out under one of the other net.
set m7_grid [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set stack_tracks {}
set index 0
foreach x $m7_grid {
  if {$index % (2 * $reserved_every) == $reserved_phase + 1} {
    lappend stack_tracks $x
  }
  incr index
}
set m8_clear [dbu 0.045]
# A stack that reaches M9 keeps its pad inside the strap. The M9 straps run to
# the die edge, since pads at the outermost rails stood 11 nm past a strap
# that ended at the core edge, under the M9 minimum length.
set pad_half [dbu 0.020]
set edge_clear [dbu $stack_edge_clear]

# A stack ends in M8 on its own strap, in M9 clear of M8 straps, or not at all.
proc stack_top {y own_m8 other_m8} {
  set half [dbu 0.020]
  foreach box $own_m8 {
    if {$y - $half >= [lindex $box 1] && $y + $half <= [lindex $box 3]} {
      return M7
    }
  }
  foreach box [concat $own_m8 $other_m8] {
    if {$y + $half > [lindex $box 1] - $::m8_clear && $y - $half < [lindex $box 3] + $::m8_clear} {
      return {}
    }
  }
  return M8
}

proc build_stacks {net other} {
  set wire [odb::dbSWire_create [$::block findNet $net] ROUTED]
  set own_m8 [net_boxes $net M8]
  set other_m8 [net_boxes $other M8]
  set targets [concat [lmap box [net_boxes $net M2] {list M2 {*}$box}] [lmap box [macro_pin_boxes $net] {list M4 {*}$box}]]
  set count 0
  foreach strap [net_boxes $net M9] {
    lassign $strap sx0 sy0 sx1 sy1
    set columns {}
    foreach x $::stack_tracks {
      if {$x > $sx0 + $::edge_clear && $x < $sx1 - $::edge_clear} {
        lappend columns $x
      }
    }
    foreach target $targets {
      lassign $target layer tx0 ty0 tx1 ty1
      set y [expr {($ty0 + $ty1) / 2}]
      if {$y < $sy0 || $y > $sy1} {
        continue
      }
      set top [stack_top $y $own_m8 $other_m8]
      if {$top eq {} || ($top eq "M8" && ($y - $::pad_half < $sy0 || $y + $::pad_half > $sy1))} {
        continue
      }
      set levels [lrange {M2 M3 M4 M5 M6 M7 M8} [lsearch {M2 M3 M4 M5 M6 M7 M8} $layer] [lsearch {M2 M3 M4 M5 M6 M7 M8} $top]]
      foreach x $columns {
        if {$x < $tx0 + $::edge_clear || $x > $tx1 - $::edge_clear} {
          continue
        }
        foreach level $levels {
          odb::dbSBox_create $wire [dict get $::stack_vias $level] $x $y STRIPE
        }
        incr count
      }
    }
  }
  puts "GRID $net $count stacks"
}
build_stacks VDD VSS
build_stacks VSS VDD

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
