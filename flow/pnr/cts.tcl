source [file join [file dirname [info script]] setup.tcl]
set_thread_count 6

set start [clock seconds]
open_stage [file normalize $::env(PNR_PLACED)]
set block [ord::get_db_block]

proc report_stage {stage} {
  foreach corner {slow fast} {
    puts [format "TIMING %s %-4s setup %.1f tns %.1f hold %.1f tns %.1f" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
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
clock_tree_synthesis -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
detailed_placement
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

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro clock pin goes to the nearest free-running leaf net of its clock.
foreach {term port} $macro_clock_pins {
  lassign [centre [$term getBBox]] x y
  set best {}
  foreach net [free_leaf_nets $port] {
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] eq "OUTPUT"} {
        lassign [centre [[$driver getInst] getBBox]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
  }
  if {$best eq {}} {
    error "$port has no free-running leaf net for [[$term getInst] getName]"
  }
  $term connect [lindex $best 1]
  puts [format "CTS %s/%s on %s, %.1f um from its driver" [[$term getInst] getName] [[$term getMTerm] getName] \
    [[lindex $best 1] getName] [um [lindex $best 0]]]
}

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

# TIMING REPAIR
set hold_margin 15
repair_timing -setup -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# SHIFT MODE HOLD
# Scan paths are held off in functional mode, so their hold is repaired under
# the shift constraints and the functional ones are read again after it.
read_sdc [file join $root_dir flow constraints shift.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts-shift
repair_timing -hold -hold_margin $hold_margin
detailed_placement
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPORT
report_stage cts
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_design_area
puts "CELLS cts [llength [$block getInsts]] instances"
puts "RUNTIME cts [expr {[clock seconds] - $start}] s"

# New buffers come without supplies.
global_connect
write_db $build_dir/4_cts.odb
