set block [ord::get_db_block]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]

proc row_down {y} {
  set y0 [lindex $::core_area 1]
  return [expr {$y0 + floor(($y - $y0) / $::row_height + 1e-6) * $::row_height}]
}

proc row_up {y} {
  set y0 [lindex $::core_area 1]
  return [expr {$y0 + ceil(($y - $y0) / $::row_height - 1e-6) * $::row_height}]
}

# PIN TRACKS
# M4 takes wires on its tracks only (RIGHTWAYONGRIDONLY), and the macro pins
# are M4 stubs at their pin edge. A pin between tracks can then be reached only
# by a via to M5, and at the west edge every pin of a macro falls on one M5
# track, which the detailed router cannot share out (DRT-0255). Each macro
# therefore stands on a row that also puts its pins on M4 tracks.
set pin_layer [[ord::get_db_tech] findLayer M4]
set pin_tracks [lsort -integer [[$block findTrackGrid $pin_layer] getGridY]]
set track_origin [lindex $pin_tracks 0]
set track_pitch [expr {[lindex $pin_tracks 1] - $track_origin}]

proc pin_phase {master} {
  set phases {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] eq $::pin_layer} {
          dict set phases [expr {(([$box yMin] + [$box yMax]) / 2) % $::track_pitch}] 1
        }
      }
    }
  }
  if {[dict size $phases] != 1} {
    error "[$master getName] has M4 pins at [dict size $phases] track phases"
  }
  return [lindex [dict keys $phases] 0]
}

# The nearest row at or beyond y, in the direction given, on which the pins
# of inst land on tracks.
proc pin_row {inst y direction} {
  set phase [pin_phase [$inst getMaster]]
  set y [expr {$direction > 0 ? [row_up $y] : [row_down $y]}]
  for {set step 0} {$step < $::track_pitch} {incr step} {
    if {([dbu $y] + $phase - $::track_origin) % $::track_pitch == 0} {
      return $y
    }
    set y [expr {$y + $direction * $::row_height}]
  }
  error "no row puts the pins of [[$inst getMaster] getName] on M4 tracks"
}

proc site_snap {x} {
  set x0 [lindex $::core_area 0]
  return [expr {$x0 + round(($x - $x0) / $::site_width) * $::site_width}]
}

proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACRO %-28s %-20s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" [plain_name [$inst getName]] \
    [[$inst getMaster] getName] $orient [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# INSTANCES
set ld0_data [find_macro fakeregfile_128x64 u_ld0_data]
set ld0_tag [find_macro fakeregfile_128x64 u_ld0_tag]
set ld1_data [find_macro fakeregfile_128x64 u_ld1_data]
set ld1_tag [find_macro fakeregfile_128x64 u_ld1_tag]
set commit_data [find_macro fakeregfile_128x64 u_commit_data]
set commit_tag [find_macro fakeregfile_128x64 u_commit_tag]
set recovery0 [find_macro fakeram7_64x28 u_recovery0]
set recovery1 [find_macro fakeram7_64x28 u_recovery1]

set regfile [$ld0_data getMaster]
set regfile_width [um [$regfile getWidth]]
set regfile_height [um [$regfile getHeight]]
set recovery_height [um [[$recovery0 getMaster] getHeight]]

# WEST CORNERS
# Load port 0's pair goes in the north-west corner and port 1's in the
# south-west, mirrored so the pin edge faces the logic. A row that puts the pins
# on tracks repeats every 2.16 um, so a corner macro stands less than that off
# the core edge. The rows between run the full core width, so none is a sliver.
put_macro $ld0_data $core_x0 [pin_row $ld0_data [expr {$core_y1 - $regfile_height}] -1] MY
set y [um [[$ld0_data getBBox] yMin]]
put_macro $ld0_tag $core_x0 [pin_row $ld0_tag [expr {$y - $regfile_height}] -1] MY
put_macro $ld1_data $core_x0 [pin_row $ld1_data $core_y0 1] MY
set y [um [[$ld1_data getBBox] yMax]]
put_macro $ld1_tag $core_x0 [pin_row $ld1_tag $y 1] MY

# WEST MIDDLE
# The centre of the west edge stays free for the load and store broadcasts.
put_macro $recovery0 $core_x0 [pin_row $recovery0 [expr {$core_mid_y + $west_middle_free / 2}] 1] MY
put_macro $recovery1 $core_x0 [pin_row $recovery1 [expr {$core_mid_y - $west_middle_free / 2 - $recovery_height}] -1] MY

# EAST MIDDLE
# The commit copies sit on the strap pair nearest the east edge that still
# leaves a strip for the line buffer between them and the lw_* pins.
foreach centre [lreverse $pair_centres] {
  set x [site_snap [expr {$centre - $regfile_width / 2}]]
  if {$core_x1 - ($x + $regfile_width) >= $commit_inset_min} {
    break
  }
}
put_macro $commit_data $x [pin_row $commit_data $core_mid_y 1] R0
set y [um [[$commit_data getBBox] yMin]]
put_macro $commit_tag $x [pin_row $commit_tag [expr {$y - $regfile_height}] -1] R0
puts [format "MACRO line buffer strip %.2f um wide" [expr {$core_x1 - $x - $regfile_width}]]

# HALOS
# Global placement ignores instance halos, so each halo also gets a hard
# blockage, clipped to the core.
set macros [list $ld0_data $ld0_tag $ld1_data $ld1_tag $recovery0 $recovery1 $commit_data $commit_tag]
set halo [dbu $macro_halo]
set core [$block getCoreArea]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# HOLD BUFFER CHANNELS
# Soft blockages keep global placement out of each pin edge's channel, while
# legalization can still put hold buffers there.
set hold_buffer {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^BUFx\d+f?_} [$master getName]]
        && ($hold_buffer eq {} || [$master getWidth] < [$hold_buffer getWidth])} {
      set hold_buffer $master
    }
  }
}
set hold_area [expr {[um [$hold_buffer getWidth]] * $row_height}]

foreach inst $macros {
  set master [$inst getMaster]
  set inputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" && ![regexp -nocase {clk} [$term getName]]} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set edge [expr {[um [$box yMax]] - [um [$box yMin]]}]
  set width [expr {$inputs * $hold_buffers_per_input * $hold_area / ($edge * $channel_density)}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[um [$box xMax]] + $macro_halo}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {[um [$box xMin]] - $macro_halo}]
    set x0 [expr {$x1 - $width}]
  }
  set channel [odb::dbBlockage_create $block [dbu $x0] [$box yMin] [dbu $x1] [$box yMax]]
  $channel setSoft
  puts [format "CHANNEL %-28s %d inputs x %d x %.4f um2 / (%.1f um x %.2f) = %.2f um" \
    [plain_name [$inst getName]] $inputs $hold_buffers_per_input $hold_area $edge $channel_density $width]
}
