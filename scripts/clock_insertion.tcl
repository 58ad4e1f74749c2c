source [file join [file dirname [info script]] .. flow pnr setup.tcl]
set_thread_count [expr {min(2, $threads)}]

# INPUT
# CLOCK_INSERTION_ODB names the database (6_final.odb by default). With
# CLOCK_INSERTION_SPEF set, the parasitics come from that file. Without it they
# are estimated from placement with the clock wires on M5, as the tree stage
# does. CLOCK_INSERTION_DIR, when set, gets the sink and net tables.

set odb [file normalize [setting CLOCK_INSERTION_ODB $build_dir/6_final.odb]]
set spef [setting CLOCK_INSERTION_SPEF {}]
set clock_name [setting CLOCK_INSERTION_CLOCK core_clk]
set out_dir [setting CLOCK_INSERTION_DIR {}]
if {![file isfile $odb]} {
  error "no database $odb"
}
if {$spef ne {} && ![file isfile $spef]} {
  error "no parasitics file $spef"
}

# DATABASE
open_stage $odb slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {$spef ne {}} {
  read_spef $spef
  set source "parasitics $spef"
} else {
  estimate_parasitics -placement
  set source "placement estimate, clock wires on M5"
}
set block [ord::get_db_block]
set scene [lindex [sta::scenes] 0]

# SINKS
# The registers and their latency as sign-off measures them, midway between
# the early and late arrival of the active edge.
lassign [::clock_arrival::measure $clock_name] name sink_pins means
if {![dict size $sink_pins]} {
  error "$clock_name reaches no register"
}
set sign_off_mean [ps [lindex [dict values $means] 0]]

proc pin_driver {net} {
  set pins [$net pin_iterator]
  set driver {}
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set driver $pin
    }
  }
  $pins finish
  # the port's own pin is not among the net's pins
  if {$driver eq {} && [sta::get_full_name $net] eq $::clock_name} {
    set driver [sta::get_port_pin_error pin $::clock_name]
  }
  if {$driver eq {}} {
    error "[sta::get_full_name $net] has no driver"
  }
  return $driver
}

# The input of a tree cell that the clock reaches (A of a buffer, CLK of a
# clock gate).
proc clock_input {inst} {
  set pins [$inst pin_iterator]
  set found {}
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "input" && [sta::is_clock $pin]} {
      set found $pin
    }
  }
  $pins finish
  if {$found eq {}} {
    error "[sta::get_full_name $inst] has no clock input"
  }
  return $found
}

proc inverting {inst} {
  return [regexp {^(INV|CKINV)} [[$inst cell] name]]
}

set arrivals {}
proc arrival {pin edge} {
  set key [list [sta::get_full_name $pin] $edge]
  if {![dict exists $::arrivals $key]} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
    if {![dict exists $times $::clock_name]} {
      error "no $::clock_name arrival at [lindex $key 0] ($edge)"
    }
    dict set ::arrivals $key [ps [lindex [dict values [dict get $times $::clock_name]] 0]]
  }
  return [dict get $::arrivals $key]
}

# PATHS
# Each register's path up to the port, as stages of wire then cell, from the
# port down. The leaf stage is the cell driving the register's own net.
set rows {}
set depths {}
foreach {pin corners} $sink_pins {
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  set sink_arrival [arrival $pin $edge]
  set stages {}
  set at $pin
  set net [$pin net]
  set leaf_net [sta::get_full_name $net]
  while {1} {
    set driver [pin_driver $net]
    set wire [expr {[arrival $at $edge] - [arrival $driver $edge]}]
    if {[$driver is_top_level_port]} {
      set stages [linsert $stages 0 [list $wire 0.0 port]]
      break
    }
    set inst [$driver instance]
    set input [clock_input $inst]
    set cell_edge [expr {[inverting $inst] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
    set cell [expr {[arrival $driver $edge] - [arrival $input $cell_edge]}]
    set stages [linsert $stages 0 [list $wire $cell [[$inst cell] name]]]
    set at $input
    set edge $cell_edge
    set net [$input net]
  }
  # stage 0 is the port net, then one stage per cell
  set leaf_wire [lindex $stages end 0]
  set cells [lrange $stages 1 end]
  set leaf_cell [lindex $cells end 1]
  set trunk [expr {$sink_arrival - $leaf_wire - $leaf_cell}]
  dict incr depths [llength $cells]
  lappend rows [list [sta::get_full_name $pin] $leaf_net [lindex $cells end 2] [llength $cells] \
    $sink_arrival $trunk $leaf_cell $leaf_wire $stages]
}

# NETS
# The tree from the port down through buffers, inverters and clock gates, with
# the routed length on each layer (the bounding box where a net has no route).
proc routed_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq {}} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set dx [$shape getDX]
      set dy [$shape getDY]
      # a segment is drawn half a width past each end
      dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  return $lengths
}

set sink_names {}
foreach row $rows {
  dict set sink_names [lindex $row 0] 1
}

set nets {}
set queue [list [list [[$block findBTerm $clock_name] getNet] 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry db_net level
  set registers 0
  set fanout 0
  set driver_master port
  foreach term [$db_net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
      set driver_master [$master getName]
      continue
    }
    incr fanout
    if {[dict exists $sink_names [plain_name [$inst getName]]/[[$term getMTerm] getName]]} {
      incr registers
    } elseif {![$master isBlock] && (![$master isSequential] || [regexp {^ICG} [$master getName]])} {
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  set sta_net [sta::find_net [$db_net getName]]
  if {$sta_net eq "NULL" || $sta_net eq {}} {
    set sta_net [sta::find_net [plain_name [$db_net getName]]]
  }
  if {$sta_net eq "NULL" || $sta_net eq {}} {
    error "the timer has no net [$db_net getName]"
  }
  set lengths [routed_lengths $db_net]
  set routed [expr {[dict size $lengths] > 0}]
  if {!$routed} {
    set box [$db_net getTermBBox]
    set lengths [dict create hpwl [expr {[$box dx] + [$box dy]}]]
  }
  lappend nets [list [plain_name [$db_net getName]] $level $driver_master $fanout $registers $routed $lengths \
    [expr {[$sta_net wire_capacitance $scene max] * 1e15}] [expr {[$sta_net pin_capacitance $scene max] * 1e15}]]
}

set reached [tcl::mathop::+ 0 {*}[lmap net $nets {lindex $net 4}]]
if {$reached != [llength $rows]} {
  error "the walk from $clock_name reached $reached registers, the timer [llength $rows]"
}

# SUMMARY
puts "INSERTION $clock_name $odb"
puts "INSERTION parasitics: $source"
set insertions [lmap row $rows {lindex $row 4}]
puts [format "INSERTION %d registers, mean %.1f ps (sign-off method %.1f), min %.1f max %.1f" \
  [llength $rows] [mean $insertions] $sign_off_mean [tcl::mathfunc::min {*}$insertions] \
  [tcl::mathfunc::max {*}$insertions]]
puts [format "INSERTION mean trunk %.1f ps, leaf cell %.1f ps, leaf wire %.1f ps" \
  [mean [lmap row $rows {lindex $row 5}]] [mean [lmap row $rows {lindex $row 6}]] \
  [mean [lmap row $rows {lindex $row 7}]]]
puts "INSERTION cells above a register: [lsort -integer -stride 2 $depths]"

dict for {depth count} $depths {
  for {set stage 0} {$stage <= $depth} {incr stage} {
    set wires {}
    set cells {}
    set masters {}
    foreach row $rows {
      if {[lindex $row 3] != $depth} {
        continue
      }
      lassign [lindex $row 8 $stage] wire cell master
      lappend wires $wire
      lappend cells $cell
      dict incr masters $master
    }
    set label [expr {$stage == 0 ? "port" : "cell $stage"}]
    puts [format "LEVEL depth %d %-7s wire %6.1f ps cell %6.1f ps %s" $depth $label \
      [mean $wires] [mean $cells] [lsort -stride 2 -index 0 $masters]]
  }
}

set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach kind {trunk leaf} {
  if {$kind eq "trunk"} {
    set chosen [lsearch -all -inline -exact -index 4 -integer $nets 0]
  } else {
    set chosen [lsearch -all -inline -exact -index 4 -integer -not $nets 0]
  }
  set lengths {}
  foreach net $chosen {
    dict for {layer length} [lindex $net 6] {
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + double($length) / $units}]
    }
  }
  set layers [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f" $layer [dict get $lengths $layer]}] ", "]
  puts [format "NETS %-5s %4d nets, wire cap %.1f fF (mean %.2f), pin cap %.1f fF (mean %.2f), length um: %s" $kind \
    [llength $chosen] [tcl::mathop::+ 0.0 {*}[lmap net $chosen {lindex $net 7}]] [mean [lmap net $chosen {lindex $net 7}]] \
    [tcl::mathop::+ 0.0 {*}[lmap net $chosen {lindex $net 8}]] [mean [lmap net $chosen {lindex $net 8}]] $layers]
}

# TABLES
if {$out_dir ne {}} {
  file mkdir $out_dir
  set out [open [file join $out_dir sinks.tsv] w]
  puts $out [join {pin leaf_net leaf_master cells insertion trunk leaf_cell leaf_wire stages} \t]
  foreach row $rows {
    lassign $row pin leaf_net master depth insertion trunk leaf_cell leaf_wire stages
    set stages [join [lmap stage $stages {format "%.2f/%.2f/%s" {*}$stage}] " "]
    puts $out [join [list $pin $leaf_net $master $depth [format %.3f $insertion] [format %.3f $trunk] \
      [format %.3f $leaf_cell] [format %.3f $leaf_wire] $stages] \t]
  }
  close $out
  set out [open [file join $out_dir nets.tsv] w]
  puts $out [join {net level driver fanout registers routed lengths wire_cap_ff pin_cap_ff} \t]
  foreach net $nets {
    lassign $net name level master fanout registers routed lengths wire_cap pin_cap
    set lengths [join [lmap {layer length} $lengths {format "%s:%.2f" $layer [expr {double($length) / $units}]}] " "]
    puts $out [join [list $name $level $master $fanout $registers $routed $lengths \
      [format %.3f $wire_cap] [format %.3f $pin_cap]] \t]
  }
  close $out
  puts "INSERTION tables in $out_dir"
}
