source [file join [file dirname [info script]] .. flow pnr setup.tcl]
set_thread_count [expr {min(4, $threads)}]

# INPUT
# JOIN_ODB names the database (4_cts.odb by default), which is edited in memory
# only. With JOIN_SPEF set, the slow corner's parasitics come from that file,
# and with JOIN_SPEF_FAST the fast corner's, except on the leaf being joined,
# which is estimated from placement before and after the join, since the file
# knows no wire to the new pin. Other nets are estimated from placement with
# the clock wires on M5, as the tree stage does. JOIN_ISLANDS limits the trial
# to that many islands, and JOIN_DIR, when set, gets the table of joins.

proc fail {message} {
  puts "JOIN FAIL $message"
  exit 1
}

set odb [file normalize [setting JOIN_ODB $build_dir/4_cts.odb]]
set spefs [dict create slow [setting JOIN_SPEF {}] fast [setting JOIN_SPEF_FAST {}]]
set clock_name [setting JOIN_CLOCK core_clk]
set island_limit [setting JOIN_ISLANDS 0]
set out_dir [setting JOIN_DIR {}]
if {![file isfile $odb]} {
  fail "no database $odb"
}
dict for {corner spef} $spefs {
  if {$spef ne {} && ![file isfile $spef]} {
    fail "no parasitics file $spef"
  }
}
if {![string is integer -strict $island_limit] || $island_limit < 0} {
  fail "JOIN_ISLANDS is $island_limit, not a count"
}

# DATABASE
open_stage $odb
set block [ord::get_db_block]
if {[$block findBTerm $clock_name] eq "NULL"} {
  fail "no port $clock_name in $odb"
}

proc location {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc register_clock {term} {
  set master [[$term getInst] getMaster]
  return [expr {[$master isSequential] && ![regexp {^ICG} [$master getName]]
    && [[$term getMTerm] getSigType] eq "CLOCK" && [[$term getMTerm] getIoType] eq "INPUT"}]
}

# SPARE FLOPS
# A flop is free while its clock pin is on one of its island's tie nets.
set flops {}
set used 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(i\d+)_dff} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {![regexp {^spare_i\d+_low\d+$} [[$clock_pin getNet] getName]]} {
    incr used
    continue
  }
  dict lappend flops [lindex [regexp -inline {^spare_(i\d+)_} [$inst getName]] 1] $inst
}
if {[dict size $flops] == 0} {
  fail "no spare flop (spare_iNN_dff* on a tie net) in $odb"
}

# A limited trial takes islands evenly spaced through the list, so that it
# still spans the core.
set islands [lsort -dictionary [dict keys $flops]]
if {$island_limit > 0 && $island_limit < [llength $islands]} {
  set step [expr {double([llength $islands]) / $island_limit}]
  set islands [lmap index [lsearch -all $islands *] {
    if {$index >= $island_limit} break
    lindex $islands [expr {int($index * $step)}]
  }]
}

# LEAVES
# The tree from the port down through buffers, inverters and clock gates. A
# leaf is a net driven by a leaf buffer (clkbuf_leaf_*, or leaf_run_* where a
# wide leaf was cut) that reaches registers. Leaves below a clock gate are left
# out, since a spare flop there would only see the gated clock.
set leaves {}
set gated_leaves 0
set queue [list [list [[$block findBTerm $clock_name] getNet] 0]]
set seen {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net gated
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set driver {}
  set sinks {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
      set driver $term
      continue
    }
    if {[register_clock $term]} {
      lappend sinks $term
    } elseif {![$master isBlock] && (![$master isSequential] || [regexp {^ICG} [$master getName]])} {
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$gated || [regexp {^ICG} [$master getName]]}]]
        }
      }
    }
  }
  if {$driver eq {} || [llength $sinks] == 0
      || ![regexp {^(clkbuf_leaf_|leaf_run_)} [[$driver getInst] getName]]} {
    continue
  }
  if {$gated} {
    incr gated_leaves
    continue
  }
  dict set leaves $net [list $driver $sinks]
}
if {[dict size $leaves] == 0} {
  fail "no free-running leaf of $clock_name in $odb ($gated_leaves gated)"
}

# NEAREST LEAF
# The distance is Manhattan from the flop's clock pin to the nearest pin of the
# leaf net, its driver or a register, which is where the new wire would start.
set joins {}
foreach island $islands {
  foreach inst [lsort -dictionary [lmap flop [dict get $flops $island] {$flop getName}]] {
    set flop [$block findInst $inst]
    lassign [location [$flop findITerm CLK]] fx fy
    set best {}
    dict for {net leaf} $leaves {
      lassign $leaf driver sinks
      lassign [location $driver] dx dy
      set to_driver [expr {abs($dx - $fx) + abs($dy - $fy)}]
      set nearest $to_driver
      foreach sink $sinks {
        lassign [location $sink] sx sy
        set nearest [expr {min($nearest, abs($sx - $fx) + abs($sy - $fy))}]
      }
      if {$best eq {} || $nearest < [lindex $best 0]} {
        set best [list $nearest $to_driver $net]
      }
    }
    lappend joins [list $island $flop {*}$best]
  }
}

# PARASITICS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set source {}
dict for {corner spef} $spefs {
  if {$spef ne {}} {
    read_spef -corner $corner $spef
    lappend source "$corner $spef"
  } else {
    lappend source "$corner placement estimate"
  }
}
set source "[join $source {, }], clock wires on M5"
set read_parasitics [expr {[join [dict values $spefs] {}] ne {}}]

proc timer_net {net} {
  foreach name [list [$net getName] [plain_name [$net getName]]] {
    set found [sta::find_net $name]
    if {$found ne "NULL" && $found ne {}} {
      return $found
    }
  }
  error "the timer has no net [$net getName]"
}

proc timer_pin {term} {
  set name [plain_name [[$term getInst] getName]]/[[$term getMTerm] getName]
  set found [sta::find_pin $name]
  if {$found eq "NULL" || $found eq {}} {
    error "the timer has no pin $name"
  }
  return $found
}

# {corner ps} of the clock's arrival at a register's active edge.
proc arrival {term} {
  set vertex [lindex [[timer_pin $term] vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq {}} {
    error "[plain_name [[$term getInst] getName]] has no active clock edge"
  }
  set times [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $times $::clock_name]} {
    error "no $::clock_name arrival at [plain_name [[$term getInst] getName]]"
  }
  return [dict map {corner time} [dict get $times $::clock_name] {ps $time}]
}

proc leaf_state {driver sinks} {
  sta::find_timing_cmd 0
  set arrivals {}
  foreach sink $sinks {
    lappend arrivals [arrival $sink]
  }
  set slew [get_property [timer_pin $driver] slew_max]
  return [list $arrivals $slew]
}

# The database refuses to edit a pin on a dont_touch net, and the island's tie
# nets are dont_touch, so the flags are lifted for the edit and set again.
proc move_pin {term net} {
  set old [$term getNet]
  set frozen [list [$old isDoNotTouch] [$net isDoNotTouch]]
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $term disconnect
  $term connect $net
  $old setDoNotTouch [lindex $frozen 0]
  $net setDoNotTouch [lindex $frozen 1]
  est::estimate_parasitic_net [timer_net $old]
  est::estimate_parasitic_net [timer_net $net]
}

# The timer's incremental update misses a pin leaving a net, and new
# parasitics alone, and keeps the old delay of the leaf driver. Taking one
# register pin off the leaf and putting it back makes it time the leaf again.
proc refresh_leaf {net sinks} {
  move_pin [lindex $sinks 0] $net
}

proc corner_values {arrivals corner} {
  return [lmap entry $arrivals {dict get $entry $corner}]
}

# TREE
# The tree as read, before any join. A joined flop's fast arrival over the
# earliest register bounds the hold margin that a short path into its D from
# any register must cover.
lassign [::clock_arrival::measure $clock_name] name tree_pins tree_means
if {![dict size $tree_pins]} {
  fail "$clock_name reaches no register"
}
set tree {}
foreach corner {slow fast} {
  set values [lmap {pin corners} $tree_pins {ps [dict get $corners $corner]}]
  dict set tree $corner [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
set earliest [lindex [dict get $tree fast] 0]
set read_arrivals {}
dict for {pin corners} $tree_pins {
  dict set read_arrivals [sta::get_full_name $pin] [ps [dict get $corners slow]]
}

# JOINS
# Each flop joins its leaf alone and goes back to its tie before the next, so
# every change is measured against the tree as built.
set start [clock seconds]
set rows {}
foreach entry $joins {
  lassign $entry island flop distance to_driver net
  lassign [dict get $leaves $net] driver sinks
  set clock_pin [$flop findITerm CLK]
  set tie [$clock_pin getNet]

  if {$read_parasitics} {
    refresh_leaf $net $sinks
  }
  lassign [leaf_state $driver $sinks] before slew_before
  move_pin $clock_pin $net
  lassign [leaf_state $driver $sinks] after slew_after
  set joined [arrival $clock_pin]
  move_pin $clock_pin $tie
  refresh_leaf $net $sinks
  lassign [leaf_state $driver $sinks] restored
  foreach old [corner_values $before slow] new [corner_values $restored slow] {
    if {abs($new - $old) > 0.01} {
      fail "[$net getName] did not come back to its arrivals after [$flop getName] left it ([format %.3f $old] ps, now [format %.3f $new])"
    }
  }

  set changes [lmap old [corner_values $before slow] new [corner_values $after slow] {expr {$new - $old}}]
  set skews {}
  foreach corner {slow fast} {
    dict set skews $corner [expr {[dict get $joined $corner] - [mean [corner_values $after $corner]]}]
  }
  lappend rows [list $island [$flop getName] [$net getName] [[$driver getInst] getName] [llength $sinks] \
    [um $distance] [um $to_driver] [dict get $joined slow] [tcl::mathfunc::max {*}$changes] [mean $changes] \
    [expr {$slew_after - $slew_before}] [dict get $skews slow] [dict get $skews fast] \
    [mean [corner_values $before slow]] [dict get $joined fast] [expr {[dict get $joined fast] - $earliest}] \
    [expr {[mean [corner_values $before slow]] - [mean [lmap sink $sinks {dict get $read_arrivals [sta::get_full_name [timer_pin $sink]]}]]}]]
}

# REPORT
puts "JOIN database $odb"
puts "JOIN parasitics: $source"
puts [format "JOIN %d spare flops on %d islands tried, %d spare flops already in use, %d free-running leaves (%d gated left out), %d s" \
  [llength $rows] [llength $islands] $used [dict size $leaves] $gated_leaves [expr {[clock seconds] - $start}]]
foreach row $rows {
  lassign $row island flop net driver sinks distance to_driver arrival change_max change_mean slew skew fast_skew
  puts [format "JOIN %s %s leaf %s (%s, %d registers) distance %.2f um (driver %.2f um) arrival SS %.1f ps others %+.2f max %+.2f mean ps slew %+.2f ps skew SS %+.1f FF %+.1f ps" \
    $island $flop $net $driver $sinks $distance $to_driver $arrival $change_max $change_mean $slew $skew $fast_skew]
}

proc column {index} {
  return [lmap row $::rows {lindex $row $index}]
}
proc extremes {index} {
  set values [column $index]
  return [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
foreach corner {slow fast} {
  puts [format "JOIN tree %s %d registers, arrival min %.1f mean %.1f max %.1f ps" \
    [dict get {slow SS fast FF} $corner] [dict size $tree_pins] {*}[dict get $tree $corner]]
}
foreach {label index sign} {
  "distance um" 5 ""
  "registers on the leaf" 4 ""
  "others' arrival change, largest, ps" 8 +
  "others' arrival change, mean, ps" 9 +
  "leaf driver slew change ps" 10 +
  "skew against the leaf mean, SS, ps" 11 +
  "skew against the leaf mean, FF, ps" 12 +
  "FF arrival over the earliest register ps" 15 ""
} {
  puts [format "JOIN summary %-41s min %${sign}7.2f mean %${sign}7.2f max %${sign}7.2f" $label {*}[extremes $index]]
}
if {$read_parasitics} {
  puts [format "JOIN summary %-41s min %+7.2f mean %+7.2f max %+7.2f" "leaf mean SS, estimate minus as read, ps" {*}[extremes 16]]
}

# TABLE
if {$out_dir ne {}} {
  file mkdir $out_dir
  set out [open [file join $out_dir joins.tsv] w]
  puts $out [join {island flop leaf_net leaf_driver registers distance_um driver_distance_um arrival_ss_ps
    others_change_max_ps others_change_mean_ps driver_slew_change_ps skew_ss_ps skew_ff_ps leaf_mean_before_ss_ps
    arrival_ff_ps over_earliest_ff_ps leaf_estimate_minus_read_ss_ps} \t]
  foreach row $rows {
    puts $out [join [lmap value $row {
      if {[string is double -strict $value] && ![string is integer $value]} {format %.3f $value} else {set value}
    }] \t]
  }
  close $out
  puts "JOIN table in [file join $out_dir joins.tsv]"
}
