source [file join [file dirname [info script]] setup.tcl]
set_thread_count 6

set start [clock seconds]
open_stage [file normalize $::env(PNR_PLACED)]
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The tree runs on M4 to M7, mostly M5, whose resistance is well under the
# platform's average for clock wires.
set_wire_rc -clock -layer M5

# CLOCK PINS
set open_clocks {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term getNet] eq "NULL"} {
      lappend open_clocks [$inst getName]/[[$term getMTerm] getName]
    }
  }
}
if {[llength $open_clocks] > 0} {
  error "[llength $open_clocks] clock pins are on no net, among them [lrange $open_clocks 0 4]"
}

# SCAN ENABLE
# Both modes hold scan_en constant, so repair under either leaves its eleven
# thousand loads unbuffered and the global router cannot take the net. It is
# repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers, which costs hold buffers on every macro input. Their clock pins
# leave the net for the build and join the register tree afterwards.
set clock_nets {}
foreach port {core_clk cfg_clk} {
  dict set clock_nets [[$block findBTerm $port] getNet] $port
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [dict exists $clock_nets $net]} {
      lappend macro_clock_pins $term [dict get $clock_nets $net]
      $term disconnect
    }
  }
}
puts "CTS [expr {[llength $macro_clock_pins] / 2}] macro clock pins held off the tree"

# CLOCK TREE
# Leaf clusters are held to 12 sinks within 25 um. The builder's own choice
# (20 sinks within 50 um) left leaf nets up to 107 um long, and their clock
# pins reached 94 ps of slew at the typical corner against a limit of 60 ps.
clock_tree_synthesis -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -repair_clock_nets
detailed_placement

# WIDE LEAVES
# The builder gives each clock gate's output a tree of its own and holds those
# leaves to no diameter. In the second closure run the slot field clocks' leaf
# nets ran up to 146 um down columns of registers, and 23 of their clock pins
# reached 114 ps of slew at the typical corner, against a limit of 60 ps. A leaf
# whose registers span more than leaf_span_limit (width plus height) is cut into
# runs along its longer side, each at most leaf_run_span long. The run nearest
# the leaf buffer stays on it; each other run gets a buffer of the same kind at
# its centre, driven from the leaf buffer's own input net, so every register
# keeps the same number of buffers above it.
# the net on a buffer's input, or {} if none
proc input_net {inst} {
  set net {}
  foreach input [$inst getITerms] {
    if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
      set net [$input getNet]
    }
  }
  return $net
}

# A clock buffer NAME of MASTER, driven from PARENT, that drives TERMS on a
# clock net NAME_net of its own.
proc clock_buffer {master name parent terms} {
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach term $terms {
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $net
  }
  return $buffer
}

set leaf_span_limit [dbu 50.0]
set leaf_run_span [dbu 25.0]
proc inst_centre {inst} {
  return [centre [$inst getBBox]]
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The builder's balancing loads (clkload*) are inverters with no output net.
# They stay on the leaf buffer.
proc dummy_load {inst} {
  if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
set wide_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set loads {}
  set leaf 1
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$term getInst]
    } elseif {[$master isSequential] && ![regexp {^ICG} [$master getName]] \
                && [[$term getMTerm] getSigType] eq "CLOCK"} {
      lappend loads $term
    } elseif {![dummy_load [$term getInst]]} {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq {} || [llength [$net getBTerms]] > 0 || [llength $loads] < 2
      || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $leaf_span_limit} {
    lappend wide_leaves [list $net $driver $loads [expr {[$box dx] >= [$box dy] ? 0 : 1}]]
  }
}
set split_buffers 0
foreach wide $wide_leaves {
  lassign $wide net driver loads axis
  set parent [input_net $driver]
  if {$parent eq {}} {
    error "leaf buffer [$driver getName] has no input net"
  }
  # runs of registers along the longer side
  set ordered [lsort -integer -index 0 [lmap term $loads {
    list [lindex [inst_centre [$term getInst]] $axis] $term
  }]]
  set runs {}
  set run {}
  set run_start {}
  foreach entry $ordered {
    lassign $entry position term
    if {$run ne {} && $position - $run_start > $leaf_run_span} {
      lappend runs $run
      set run {}
    }
    if {$run eq {}} {
      set run_start $position
    }
    lappend run $term
  }
  lappend runs $run
  # the run nearest the leaf buffer keeps it
  lassign [inst_centre $driver] bx by
  set centres {}
  set kept 0
  set best {}
  foreach run $runs {
    set sx 0
    set sy 0
    foreach term $run {
      lassign [inst_centre [$term getInst]] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $run]}]
    set cy [expr {$sy / [llength $run]}]
    lappend centres [list $cx $cy]
    set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set kept [expr {[llength $centres] - 1}]
    }
  }
  set master [$driver getMaster]
  foreach run $runs xy $centres index [lsearch -all $runs *] {
    if {$index == $kept} {
      continue
    }
    set buffer [clock_buffer $master leaf_run_${split_buffers} $parent $run]
    lassign $xy cx cy
    $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
}
detailed_placement
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0} {
    set registers 0
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {[[$term getMTerm] getIoType] ne "OUTPUT" && [$master isSequential] && ![regexp {^ICG} [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 1} {
      set box [$net getTermBBox]
      set widest [expr {max($widest, [$box dx] + [$box dy])}]
    }
  }
}
puts [format "CTS %d wide leaves split, %d buffers added, widest leaf now %.1f um (width plus height)" \
  [llength $wide_leaves] $split_buffers [um $widest]]
estimate_parasitics -placement

# Nets below a clock port, reached through buffers and inverters only, that
# drive register clock pins. Clock gates end the search, so these nets are free
# running.
proc free_leaf_nets {port} {
  set leaves {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set registers 0
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$term getInst] getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
        set registers 1
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each macro gets a clock buffer of its own beside its clock pins, driven from
# the net above the nearest free-running leaf of its clock, so it is clocked
# with that leaf's registers. Hung on the leaf itself, the macro pins loaded it
# to 94 ps of clock slew at the typical corner.
set macro_terms {}
foreach {term port} $macro_clock_pins {
  dict lappend macro_terms [list [$term getInst] $port] $term
}
set clock_master [find_master {^BUFx12f_ASAP7_75t_L$}]
dict for {key terms} $macro_terms {
  lassign $key macro port
  lassign [centre [[lindex $terms 0] getBBox]] x y
  set best {}
  foreach net [free_leaf_nets $port] {
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] eq "OUTPUT"} {
        lassign [centre [[$driver getInst] getBBox]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance [$driver getInst]]
        }
      }
    }
  }
  if {$best eq {}} {
    error "$port has no free-running leaf net for [$macro getName]"
  }
  set leaf_buffer [lindex $best 1]
  set parent [input_net $leaf_buffer]
  set name macro_clock_[string map {. _ / _ \\ {} [ _ ] _} [plain_name [$macro getName]]]
  set buffer [clock_buffer $clock_master $name $parent $terms]
  # beside the pin edge, outside the halo
  set macro_box [$macro getBBox]
  set offset [dbu [expr {$macro_halo + 1.0}]]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set bx [expr {[$macro_box xMin] - $offset - [$clock_master getWidth]}]
  } else {
    set bx [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s driven by %s from %s, beside leaf buffer %s %.1f um away" [$macro getName] $name \
    [$parent getName] [$leaf_buffer getName] [um [lindex $best 0]]]
}
detailed_placement

# LATENCY MATCH
# cfg_clk reaches a few dozen registers and gets a far shorter tree than
# core_clk. Paths between the two are timed at both corners, so a buffer chain
# at the cfg_clk root brings its mean arrival up to core_clk's.
set ::clock_tree_built 1
estimate_parasitics -placement
proc arrival_gap {} {
  return [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
}

set cfg_root [[$block findBTerm cfg_clk] getNet]
set first_load [lindex [$cfg_root getITerms] 0]
set chain_location [lmap value [centre [[$first_load getInst] getBBox]] {um $value}]
set delay_buffer BUFx4_ASAP7_75t_L
set gap [arrival_gap]
set step 0.0
set chain 0
# stop once the gap left is under half of what the last buffer took off
while {$gap > $step / 2 && $chain < 40} {
  insert_buffer -buffer_cell $delay_buffer -net cfg_clk -location $chain_location \
    -buffer_name cfg_clk_delay_$chain -net_name cfg_clk_delay_$chain
  estimate_parasitics -placement
  set left [arrival_gap]
  set step [expr {$gap - $left}]
  if {$step <= 0} {
    error "cfg_clk_delay_$chain did not delay cfg_clk"
  }
  set gap $left
  incr chain
}
set gap [arrival_gap]
puts [format "CTS cfg_clk delayed by %d x %s, mean arrival core_clk minus cfg_clk %.1f ps slow, %.1f ps fast" \
  $chain $delay_buffer $gap [expr {[mean_clock_arrival core_clk fast] - [mean_clock_arrival cfg_clk fast]}]]
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean arrival.
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach port {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $port] name pins means
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    puts [format "CTS %-8s %-4s %5d registers, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
      $port $corner [llength $times] [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] \
      [sta::time_sta_ui [dict get $means $corner]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]] \
      [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]]
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_stage cts-tree
report_cell_kinds cts-tree
puts "RUNTIME cts [expr {[clock seconds] - $start}] s"

# New buffers come without supplies.
global_connect
write_db $build_dir/4_1_tree.odb
