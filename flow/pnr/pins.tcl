set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set pin_length 0.24

proc ports {pattern} {
  set names {}
  foreach term [$::block getBTerms] {
    set name [$term getName]
    if {[regexp $pattern $name] && [$term getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  return [lsort -dictionary -decreasing $names]
}

# Track coordinates of a layer across an edge, every pin_slot_tracks track,
# inside lo..hi and outside the blocked spans.
proc slots {layer lo hi {blocked {}}} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set found {}
  set count 0
  foreach track $tracks {
    set at [um $track]
    if {$at < $lo || $at > $hi} {
      continue
    }
    set free 1
    foreach {from to} $blocked {
      if {$at > $from && $at < $to} {
        set free 0
      }
    }
    if {$free && [incr count] % $::pin_slot_tracks == 0} {
      lappend found [list $at $layer]
    }
  }
  return $found
}

# Pins are spread evenly over the slots, north to south on the west and east
# edges and west to east on the others.
proc spread {edge names slot_list} {
  set slot_list [lsort -real -index 0 $slot_list]
  if {$edge in {west east}} {
    set slot_list [lreverse $slot_list]
  }
  set count [llength $names]
  set room [llength $slot_list]
  if {$count > $room} {
    error "$count pins on $room slots of the $edge edge"
  }
  for {set index 0} {$index < $count} {incr index} {
    set slot [lindex $slot_list [expr {int(($index + 0.5) * $room / $count)}]]
    lassign $slot at layer
    set name [lindex $names $index]
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $edge {
      west {set location [list 0 $at]; set size [list $::pin_length $width]}
      east {set location [list $::die_x1 $at]; set size [list $::pin_length $width]}
      north {set location [list $at $::die_y1]; set size [list $width $::pin_length]}
      south {set location [list $at 0]; set size [list $width $::pin_length]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# WEST
# M4 cannot reach over a macro, so pins in front of one use M6 alone.
set west_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    lappend west_blocked [expr {[um [$box yMin]] - 0.5}] [expr {[um [$box yMax]] + 0.5}]
  }
}
set ld0_low [um [[[find_macro fakeregfile_128x64 u_ld0_tag] getBBox] yMin]]
set ld1_high [um [[[find_macro fakeregfile_128x64 u_ld1_tag] getBBox] yMax]]
proc west_slots {lo hi} {
  return [concat [slots M4 $lo $hi $::west_blocked] [slots M6 $lo $hi]]
}
spread west [ports {^ld0_}] [west_slots $ld0_low [expr {$die_y1 - $corner_keep}]]
spread west [concat [ports {^inv_}] [ports {^st_addr_}] [ports {^st_data_}] [ports {^st_free_}] [ports {^rg_}]] \
  [west_slots $ld1_high $ld0_low]
spread west [ports {^ld1_}] [west_slots $corner_keep $ld1_high]

# EAST
# Line write bytes with their enables, the control and address in the middle.
set east_names {}
for {set byte 63} {$byte >= 0} {incr byte -1} {
  if {$byte == 31} {
    lappend east_names lw_valid lw_ready {*}[ports {^lw_addr}]
  }
  lappend east_names "lw_be\[$byte\]"
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend east_names "lw_data\[[expr {8 * $byte + $bit}]\]"
  }
}
set east_lo $corner_keep
set east_hi [expr {$die_y1 - $corner_keep}]
spread east $east_names [concat [slots M4 $east_lo $east_hi] [slots M6 $east_lo $east_hi]]

# NORTH
# Clocks and resets in the middle, the AXI write channel west of them and the
# read channel east.
spread north [lsort -dictionary [ports {^s_axi_(aw|w|b)}]] \
  [slots M5 $corner_keep [expr {$die_x1 / 2 - 2.0}]]
spread north {core_clk core_rst_n cfg_clk cfg_rst_n} [slots M5 [expr {$die_x1 / 2 - 1.0}] [expr {$die_x1 / 2 + 1.0}]]
spread north [lsort -dictionary [ports {^s_axi_(ar|r)}]] [slots M5 [expr {$die_x1 / 2 + 2.0}] [expr {$die_x1 - $corner_keep}]]

# SOUTH
# Each chain's input and output side by side, eight groups west to east.
set south_names {}
for {set chain 0} {$chain < 8} {incr chain} {
  if {$chain == 4} {
    lappend south_names scan_en
  }
  lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread south $south_names [slots M5 $corner_keep [expr {$die_x1 - $corner_keep}]]

# PIN ORDER
set placed {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [lindex [$term getBPins] 0]
  if {$pin eq {} || [llength [$pin getBoxes]] == 0} {
    error "port [$term getName] is not placed"
  }
  set box [lindex [$pin getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {$x < 0.5 ? "west" : $x > $die_x1 - 0.5 ? "east" : $y > $die_y1 - 0.5 ? "north" : "south"}]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend placed [list $edge $along [plain_name [$term getName]] [[$box getTechLayer] getName] $x $y]
}
set placed [lsort -command {apply {{a b} {
  set edge_order {west 0 north 1 east 2 south 3}
  set by_edge [expr {[dict get $edge_order [lindex $a 0]] - [dict get $edge_order [lindex $b 0]]}]
  if {$by_edge != 0} { return $by_edge }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]
}}} $placed]
set out [open $build_dir/$design.pin_order w]
puts $out "# port edge layer x_um y_um"
foreach entry $placed {
  lassign $entry edge along name layer x y
  puts $out [format "%-24s %-5s %-3s %9.3f %9.3f" $name $edge $layer $x $y]
}
close $out
puts "PINS [llength $placed] ports placed, order in $build_dir/$design.pin_order"
