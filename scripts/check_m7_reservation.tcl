source [file join [file dirname [info script]] .. flow pnr setup.tcl]

# INPUT
# M7_INPUT names a database (.odb) or a DEF, which is read with the flow's LEFs.
if {![info exists ::env(M7_INPUT)] || ![file isfile $::env(M7_INPUT)]} {
  puts "M7 FAIL: no input ([expr {[info exists ::env(M7_INPUT)] ? $::env(M7_INPUT) : {M7_INPUT unset}}])"
  exit 1
}
set input [file normalize $::env(M7_INPUT)]
if {[file extension $input] eq ".def"} {
  read_physical
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer $reserved_layer]
if {$block eq "NULL" || $layer eq "NULL"} {
  puts "M7 FAIL: $input holds no block or no $reserved_layer"
  exit 1
}

# RESERVED TRACKS
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL" || [llength [$grid getGridX]] == 0} {
  puts "M7 FAIL: $input has no $reserved_layer tracks"
  exit 1
}
set tracks [lsort -integer [$grid getGridX]]
set reserved {}
for {set index $reserved_phase} {$index < [llength $tracks]} {incr index $reserved_every} {
  lappend reserved [lindex $tracks $index]
}
# The tracks span the die when no further wire of minimum width fits at either end.
set die [$block getDieArea]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set half_width [expr {[$layer getWidth] / 2}]
if {[lindex $tracks 0] - $pitch - $half_width >= [$die xMin] || [lindex $tracks end] + $pitch + $half_width <= [$die xMax]} {
  puts "M7 FAIL: the $reserved_layer tracks do not span the die"
  exit 1
}

# A shape conflicts when a minimum-width wire on a reserved track would touch it
# or stand closer than the minimum spacing, so the band is open at both ends.
set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

proc on_reserved {x0 x1} {
  set below [lsearch -sorted -integer -bisect $::reserved [expr {$x0 - $::reach}]]
  set next [lindex $::reserved [expr {$below + 1}]]
  return [expr {$next ne {} && $next < $x1 + $::reach}]
}

set found [dict create signal 0 supply 0 fill 0 pin 0 cell 0]
set examples {}
proc note {kind owner x0 y0 x1 y1} {
  if {![on_reserved $x0 $x1]} {
    return
  }
  dict incr ::found $kind
  if {[llength $::examples] < 20} {
    lappend ::examples [format "%-6s %-40s (%.3f %.3f) (%.3f %.3f)" $kind $owner [um $x0] [um $y0] [um $x1] [um $y1]]
  }
}

# A via is checked by its own boxes on the layer, placed at its origin.
proc note_via {kind owner via x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::layer} {
      note $kind $owner [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

# SIGNAL AND CLOCK WIRES
set shape_count 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr shape_count
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        note_via signal [$net getName] $via [$point getX] [$point getY]
      } elseif {[$shape getTechLayer] eq $layer} {
        note signal [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# SUPPLY WIRES
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        note_via supply [$net getName] $via {*}[$box getViaXY]
      } elseif {[$box getTechLayer] eq $layer} {
        note supply [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# METAL FILL
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $layer} {
    set box [$fill getRect]
    note fill fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# BLOCK PINS
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        note pin [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# CELL AND MACRO GEOMETRY
# Masters are searched once, and only those with metal on the layer are placed.
set placed_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $placed_masters $master]} {
    set boxes {}
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set placed_masters $master $boxes
  }
  set boxes [dict get $placed_masters $master]
  if {$boxes eq {}} {
    continue
  }
  # The x extent is all that counts, so only a mirror about y matters.
  set frame [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180 MXR90 R270}}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$mirrored} {
      note cell [$inst getName] [expr {[$frame xMax] - $x1}] [$frame yMin] [expr {[$frame xMax] - $x0}] [$frame yMax]
    } else {
      note cell [$inst getName] [expr {[$frame xMin] + $x0}] [$frame yMin] [expr {[$frame xMin] + $x1}] [$frame yMax]
    }
  }
}

# VERDICT
set total [tcl::mathop::+ {*}[dict values $found]]
puts [format "M7 %s: %d of %d %s tracks reserved (every %d, phase %d), band %.3f um each side of a track" \
  [file tail $input] [llength $reserved] [llength $tracks] $reserved_layer $reserved_every $reserved_phase [um $reach]]
puts "M7 $shape_count wire shapes read"
dict for {kind count} $found {
  puts [format "M7 %-6s %d" $kind $count]
}
foreach line $examples {
  puts "M7 on reserved track: $line"
}
if {$shape_count == 0} {
  puts "M7 FAIL: $input has no routed wires"
  exit 1
}
if {$total > 0} {
  puts "M7 FAIL: $total shapes on reserved tracks"
  exit 1
}
puts "M7 PASS: 0 shapes on reserved tracks"
