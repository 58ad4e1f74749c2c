source [file join [file dirname [info script]] setup.tcl]

set views_dir [file normalize $::env(VIEWS_DIR)]
set report_dir [file normalize $::env(ROUTE_REPORTS)]
set corner $::env(VIEW_CORNER)
file mkdir $views_dir
set ::clock_tree_built 1

# LIBRARIES
# One corner a session, or the model of one corner takes another's
# clock-to-output.
set token [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach lib [kit_files *_${token}_*.lib*] {
  read_liberty -corner $corner $lib
}
foreach macro $macro_masters {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}
read_db $build_dir/6_final.odb

# PARASITICS
set spef $views_dir/$design.$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# TIMING MODEL
# The constraints come after the SPEF, so that at_mean_arrival picks its
# reference registers with the wire loads in, and the SPEF is read once more
# after them, as sign-off does. The model is written without set_driving_cell,
# which write_timing_model would otherwise count into every arc from a clock
# port. Its input constraints therefore assume an ideal edge at the pin.
set sdc_text [read [set channel [open $sdc_func]]]
close $channel
set channel [open $report_dir/views_$corner.sdc w]
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $report_dir/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set model $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# MODEL CALIBRATION
# write_timing_model leaves the SDC's derates out (it writes the same model
# with them and without), and it keeps one clock-to-output arc per output,
# from the latest path. Each arc is therefore moved by its difference from
# flat timing with the derates, at the ideal input edge and the SDC's load,
# and a second library for hold analysis takes the earliest path to each
# output. The clock tree arcs take the derates themselves.
regexp -line {^\s*set_load\s+([0-9.]+)} $sdc_text -> nominal_load
regexp -line {^\s*set_timing_derate\s+-early\s+([0-9.]+)\s*$} $sdc_text -> early_derate
regexp -line {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s*$} $sdc_text -> late_derate

# Setup and hold as the model counts them (data delay from the pin, clock
# latency and the register's own margin), and the output arrivals, in ps.
# Paths between the two clocks carry an edge offset that the model's arcs do
# not, so they are left out.
proc port_figures {port direction} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set figures {}
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 $through $port] {
      set launch [get_property $end startpoint_clock]
      if {[$end is_path_delay] || [$end target_clk] eq "NULL" || $launch in {NULL {}}
          || [get_name $launch] ne [get_name [$end target_clk]]} {
        continue
      }
      if {$direction eq "input"} {
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set key [dict get {max setup min hold} $side]
        set value [expr {$side eq "max" ? $delay - [$end target_clk_delay] + [$end margin] \
          : [$end target_clk_delay] - $delay + [$end margin]}]
        set pick max
      } else {
        set key [dict get {max late min early} $side]
        set value [$end data_arrival_time]
        set pick $side
      }
      set value [expr {$value * 1e12}]
      if {![dict exists $figures $key] || $value == [tcl::mathfunc::$pick $value [lindex [dict get $figures $key] 0]]} {
        dict set figures $key [list $value [get_name $launch]]
      }
    }
  }
  return $figures
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set flat {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {input output} && [get_full_name $port] ni $clock_ports} {
    dict set flat [get_full_name $port] [port_figures $port $direction]
  }
}

proc at_load {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && [lindex $index $at+1] < $load} {incr at} {}
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The model as written, arc by arc: {pin type} -> {table {index values}}, and
# the clock of each arc.
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set arcs {}
set arc_clocks {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related {}
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
    dict set arc_clocks [list $pin $type] $related
  } elseif {[regexp {^\s*(\w+)\((scalar|\w+)\)\s*\{} $line -> table]} {
    set index {}
  } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> numbers]} {
    set index [split [string map {" " ""} $numbers] ,]
  } elseif {[regexp {^\s*values\("([^"]*)"\);} $line -> numbers]} {
    dict set arcs [list $pin $type] $table [list $index [split [string map {" " ""} $numbers] ,]]
  }
}

# Shift of each arc, for the main library and the early one.
# An arc moves only where flat timing has a path of the arc's own clock.
proc flat_value {pin figure clock} {
  if {![dict exists $::flat $pin $figure] || [lindex [dict get $::flat $pin $figure] 1] ne $clock} {
    return {}
  }
  return [lindex [dict get $::flat $pin $figure] 0]
}

set shifts {}
set moved {}
set kept 0
dict for {key tables} $arcs {
  lassign $key pin type
  set clock [dict get $arc_clocks $key]
  switch $type {
    setup_rising - hold_rising {
      set value [flat_value $pin [dict get {setup_rising setup hold_rising hold} $type] $clock]
      if {$value ne {}} {
        set model_value [tcl::mathfunc::max {*}[lmap table {rise_constraint fall_constraint} {
          lindex [dict get $tables $table] 1 0}]]
        dict set shifts $key [lrepeat 2 [expr {$value - $model_value}]]
      }
    }
    rising_edge {
      set late [flat_value $pin late $clock]
      set early [flat_value $pin early $clock]
      if {$late ne {} && $early ne {}} {
        set at_nominal [lmap table {cell_rise cell_fall} {at_load {*}[dict get $tables $table] $nominal_load}]
        dict set shifts $key [list [expr {$late - [tcl::mathfunc::max {*}$at_nominal]}] \
          [expr {$early - [tcl::mathfunc::min {*}$at_nominal]}]]
      }
    }
    default {
      continue
    }
  }
  if {[dict exists $shifts $key]} {
    lappend moved [lindex [dict get $shifts $key] 0]
  } else {
    incr kept
  }
}
if {$moved eq {}} {
  error "no arc of $model matches a port of flat timing"
}

# Both libraries.
set early_model $views_dir/${design}_${corner}_early.lib
set notes [list $model "Setup and hold exclude clock uncertainty and assume an ideal input edge.\
  Outputs carry their latest paths. Read with ${design}_${corner}_early.lib for hold analysis." \
  $early_model "Outputs carry their earliest paths, for hold analysis (read_liberty -min)."]
foreach {file note} $notes {
  set side [expr {$file eq $model ? 0 : 1}]
  set channel [open $file w]
  foreach line $lines {
    if {[regexp {^library \((\S+)\)} $line -> name] && $side} {
      set line "library (${name}_early) \{"
    } elseif {[regexp {^  comment\s*:} $line]} {
      set line "  comment : \"Estimate: the SRAM macros inside have a typical-only timing view,\
        derated by 10%. OCV derates are in. $note\";"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|\w+)\)\s*\{} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set key [list $pin $type]
      set values [split [string map {" " ""} $numbers] ,]
      if {$table in {rise_constraint fall_constraint cell_rise cell_fall} && [dict exists $shifts $key]} {
        set shift [lindex [dict get $shifts $key] $side]
        set values [lmap value $values {expr {$value + $shift}}]
      } elseif {$type eq "min_clock_tree_path"} {
        set values [lmap value $values {expr {$value * $early_derate}}]
      } elseif {$type eq "max_clock_tree_path"} {
        set values [lmap value $values {expr {$value * $late_derate}}]
      }
      set line "$head[join [lmap value $values {format %.5f $value}] ,]$tail"
    }
    puts $channel $line
  }
  close $channel
}
puts [format "VIEWS %s model %d arcs moved to flat timing, shift %+.1f to %+.1f ps, %d kept as written" \
  $corner [llength $moved] [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved] $kept]

# FLAT TIMING
# Drivers in, as sign-off times the block. Without them every input sees an
# ideal edge, and hold at the slow corner read 56.5 ps lower.
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $spef
puts [format "VIEWS %s setup %.1f hold %.1f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# CORNER-FREE VIEWS
# Written once, by the slow session.
if {$corner ne "slow"} {
  exit
}
set block [ord::get_db_block]
set spacers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && ![dict exists $spacers [$master getName]]} {
    dict set spacers [$master getName] [[sta::find_instance [$inst getName]] cell]
  }
}
write_verilog -remove_cells [dict values $spacers] $views_dir/$design.v

write_sdc -no_timestamp $views_dir/$design.func.sdc
read_sdc [file join $root_dir flow constraints shift.sdc]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/$design.shift.sdc

file copy -force $build_dir/6_final.gds $views_dir/$design.gds
file copy -force $build_dir/$design.pin_order $views_dir/$design.pin_order

# ABSTRACT
# Signal pins as placed, the M8 and M9 straps as supply pins, and everything
# else on M1 to M9 covered, except a band along each reserved M7 track that
# holds a minimum-width wire at minimum spacing. write_abstract_lef keeps the
# supply pins on M9 only and blocks the reserved tracks, so the LEF is written
# here.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set top_level [[$tech findLayer M9] getRoutingLevel]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend routing_layers [$layer getName]
  }
}

# Region minus holes, as rectangles of one slab each, merged where a gap runs
# on into the next slab.
proc uncovered {region holes} {
  lassign $region rx0 ry0 rx1 ry1
  set clipped {}
  set cuts [list $ry0 $ry1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set hx0 [expr {max($hx0, $rx0)}]
    set hy0 [expr {max($hy0, $ry0)}]
    set hx1 [expr {min($hx1, $rx1)}]
    set hy1 [expr {min($hy1, $ry1)}]
    if {$hx0 < $hx1 && $hy0 < $hy1} {
      lappend clipped [list $hx0 $hy0 $hx1 $hy1]
      lappend cuts $hy0 $hy1
    }
  }
  set cuts [lsort -integer -unique $cuts]
  set open {}
  set rects {}
  foreach ya [lrange $cuts 0 end-1] yb [lrange $cuts 1 end] {
    set spans {}
    foreach hole $clipped {
      if {[lindex $hole 1] <= $ya && [lindex $hole 3] >= $yb} {
        lappend spans [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set gaps {}
    set x $rx0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $x} {
        lappend gaps [list $x [lindex $span 0]]
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < $rx1} {
      lappend gaps [list $x $rx1]
    }
    set next {}
    foreach gap $gaps {
      dict set next $gap [expr {[dict exists $open $gap] ? [dict get $open $gap] : $ya}]
    }
    dict for {gap start} $open {
      if {![dict exists $next $gap]} {
        lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $ya]
      }
    }
    set open $next
  }
  dict for {gap start} $open {
    lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $ry1]
  }
  return $rects
}

# SIGNAL PINS
set terms {}
foreach term [$block getBTerms] {
  dict set terms [$term getName] $term
}
set pins {}
set holes {}
set depth {}
foreach name [lsort -dictionary [dict keys $terms]] {
  set term [dict get $terms $name]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $rect x0 y0 x1 y1
      set side [expr {$x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" \
        : $y1 == [$die yMax] ? "north" : $y0 == [$die yMin] ? "south" : ""}]
      if {$side eq ""} {
        error "pin [$term getName] has a shape off the die edge"
      }
      set inward [expr {$side in {west east} ? $x1 - $x0 : $y1 - $y0}]
      if {![dict exists $depth $layer $side] || [dict get $depth $layer $side] < $inward} {
        dict set depth $layer $side $inward
      }
      dict lappend holes $layer $rect
      dict lappend shapes $layer $rect
    }
  }
  if {$shapes eq {}} {
    error "pin [$term getName] is not placed"
  }
  set use [expr {[$term getName] in $clock_ports ? "CLOCK" : "SIGNAL"}]
  lappend pins [list [$term getName] [$term getIoType] $use $shapes]
}

# SUPPLY PINS
foreach name [lsort [dict keys $terms]] {
  set term [dict get $terms $name]
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach swire [[$term getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend holes $layer $rect
        dict lappend shapes $layer $rect
      }
    }
  }
  if {[lsort [dict keys $shapes]] ne {M8 M9}} {
    error "[$term getName] has no straps on both M8 and M9"
  }
  lappend pins [list [$term getName] INOUT [$term getSigType] $shapes]
}

# RESERVED TRACKS
set reserved [$tech findLayer $reserved_layer]
set tracks [lsort -integer [[$block findTrackGrid $reserved] getGridX]]
set reach [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set open_bands 0
for {set index $reserved_phase} {$index < [llength $tracks]} {incr index $reserved_every} {
  set x [lindex $tracks $index]
  dict lappend holes $reserved_layer [list [expr {$x - $reach}] [$die yMin] [expr {$x + $reach}] [$die yMax]]
  incr open_bands
}

# OBSTRUCTIONS
# The edge strips that carry pins are cut around each pin, and the rest of the
# layer is one rectangle.
set obstructions {}
foreach layer $routing_layers {
  lassign $die_box x0 y0 x1 y1
  set west [expr {[dict exists $depth $layer west] ? [dict get $depth $layer west] : 0}]
  set east [expr {[dict exists $depth $layer east] ? [dict get $depth $layer east] : 0}]
  set south [expr {[dict exists $depth $layer south] ? [dict get $depth $layer south] : 0}]
  set north [expr {[dict exists $depth $layer north] ? [dict get $depth $layer north] : 0}]
  set regions [list [list [expr {$x0 + $west}] [expr {$y0 + $south}] [expr {$x1 - $east}] [expr {$y1 - $north}]]]
  if {$west > 0} {
    lappend regions [list $x0 $y0 [expr {$x0 + $west}] $y1]
  }
  if {$east > 0} {
    lappend regions [list [expr {$x1 - $east}] $y0 $x1 $y1]
  }
  if {$south > 0} {
    lappend regions [list [expr {$x0 + $west}] $y0 [expr {$x1 - $east}] [expr {$y0 + $south}]]
  }
  if {$north > 0} {
    lappend regions [list [expr {$x0 + $west}] [expr {$y1 - $north}] [expr {$x1 - $east}] $y1]
  }
  set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
  foreach region $regions {
    foreach rect [uncovered $region $layer_holes] {
      dict lappend obstructions $layer $rect
    }
  }
}

# LEF
set scale [$tech getDbUnitsPerMicron]
proc lef_rect {rect} {
  return "RECT [join [lmap value $rect {format %.3f [expr {double($value) / $::scale}]}]] ;"
}
set channel [open $views_dir/$design.lef w]
puts $channel "VERSION 5.8 ;"
puts $channel {BUSBITCHARS "[]" ;}
puts $channel {DIVIDERCHAR "/" ;}
puts $channel "UNITS\n  DATABASE MICRONS $scale ;\nEND UNITS\n"
puts $channel "# Abstract of the routed $design. Its timing models are estimates, because the"
puts $channel "# SRAM macros inside have typical-only timing views. Every third $reserved_layer track,"
puts $channel "# from the first, is open across the block for the chip's buses.\n"
puts $channel "MACRO $design"
puts $channel "  CLASS BLOCK ;"
puts $channel "  FOREIGN $design 0 0 ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel [format "  SIZE %.3f BY %.3f ;" [expr {double([$die dx]) / $scale}] [expr {double([$die dy]) / $scale}]]
foreach pin $pins {
  lassign $pin name direction use shapes
  puts $channel "  PIN $name"
  puts $channel "    DIRECTION $direction ;"
  puts $channel "    USE $use ;"
  puts $channel "    PORT"
  dict for {layer rects} $shapes {
    puts $channel "      LAYER $layer ;"
    foreach rect $rects {
      puts $channel "        [lef_rect $rect]"
    }
  }
  puts $channel "    END"
  puts $channel "  END $name"
}
puts $channel "  OBS"
set rect_count 0
foreach layer $routing_layers {
  if {![dict exists $obstructions $layer]} {
    continue
  }
  puts $channel "    LAYER $layer ;"
  foreach rect [dict get $obstructions $layer] {
    puts $channel "      [lef_rect $rect]"
    incr rect_count
  }
}
puts $channel "  END"
puts $channel "END $design\n"
puts $channel "END LIBRARY"
close $channel
puts "VIEWS lef [llength $pins] pins, $rect_count obstruction rectangles, $open_bands $reserved_layer tracks open"
