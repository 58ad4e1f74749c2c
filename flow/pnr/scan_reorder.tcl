source [file join [file dirname [info script]] setup.tcl]

set start [clock seconds]
open_tree_stage $build_dir/4_1_tree.odb
set block [ord::get_db_block]
set dft_dir [file normalize $::env(DFT_DIR)]

# Hold endpoints below zero and below the tree stage's repair margin, the
# shift inputs apart. Registers behind a clock gate have no hold check in
# shift mode, since the gate's Liberty passes no rising edge with SE high, so
# the shift inputs are counted in functional mode.
proc report_hold_endpoints {stage mode} {
  set counts {}
  foreach pin [sta::endpoints] {
    set kind [expr {[string match */SI [get_full_name $pin]] ? "scan" : "other"}]
    set slack [get_property $pin slack_min]
    dict incr counts $kind,all
    if {$slack < 0} {
      dict incr counts $kind,zero
    }
    if {$slack < $::tree_hold_margin} {
      dict incr counts $kind,margin
    }
  }
  foreach kind {scan other} {
    foreach key {all zero margin} {
      if {![dict exists $counts $kind,$key]} {
        dict set counts $kind,$key 0
      }
    }
  }
  puts [format "SCAN %-7s %-5s hold endpoints below 0 / %.0f ps: shift inputs %d / %d of %d, others %d / %d of %d" \
    $stage $mode $::tree_hold_margin \
    [dict get $counts scan,zero] [dict get $counts scan,margin] [dict get $counts scan,all] \
    [dict get $counts other,zero] [dict get $counts other,margin] [dict get $counts other,all]]
}

proc report_hold {stage} {
  report_stage $stage-func
  report_hold_endpoints $stage func
  read_sdc [file join $::root_dir flow constraints shift.sdc]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_stage $stage-shift
  report_hold_endpoints $stage shift
  read_sdc $::sdc_func
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return {}
}

proc scan_input {inst} {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  return [$inst findITerm D]
}

proc scan_output {inst} {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    return [$inst findITerm QN]
  }
  return [$inst findITerm Q]
}

proc scan_element {object} {
  if {[string match *dbBTerm $object]} {
    return 0
  }
  return [regexp {^(SDFH|DLL)} [[$object getMaster] getName]]
}

# Back from a net through buffers to the scan element or input port that
# drives it: {source buffers}, where source is an instance or a port.
proc trace_back {net} {
  set buffers {}
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $buffers]
      }
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      error "scan net [plain_name [$net getName]] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_element $inst]} {
      return [list $inst $buffers]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      error "scan net [plain_name [$net getName]] is driven by [plain_name [$inst getName]], not a buffer"
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

# A chain read backwards from its scan_out port: its elements in order, the
# buffers next to its two ports, which are the ports' own and stay, and the
# other buffers on its links.
proc trace_chain {chain} {
  set in_port [$::block findBTerm "scan_in\[$chain\]"]
  set out_port [$::block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }
  lassign [trace_back [$out_port getNet]] source buffers
  if {[llength $buffers] == 0} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set out_buffer [lindex $buffers 0]
  set link_buffers [lrange $buffers 1 end]
  set order {}
  while {[scan_element $source]} {
    set order [linsert $order 0 $source]
    if {[llength $order] > 20000} {
      error "chain $chain does not reach scan_in\[$chain\]"
    }
    lassign [trace_back [[scan_input $source] getNet]] source buffers
    if {[scan_element $source]} {
      lappend link_buffers {*}$buffers
    } elseif {$source ne $in_port || [llength $buffers] == 0} {
      error "chain $chain starts at [plain_name [$source getName]], not at a buffered scan_in\[$chain\]"
    } else {
      set in_buffer [lindex $buffers end]
      lappend link_buffers {*}[lrange $buffers 0 end-1]
    }
  }
  return [dict create order $order in_port $in_port out_port $out_port \
    in_buffer $in_buffer out_buffer $out_buffer link_buffers $link_buffers]
}

# CHAINS AS STITCHED
set chain_count 8
set chains {}
set link_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set chains $chain [trace_chain $chain]
  lappend link_buffers {*}[dict get $chains $chain link_buffers]
}

# CLOCK ARRIVAL AT THE FAST CORNER
set arrival {}
set domain_of {}
foreach clock {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    set inst_name [plain_name [file dirname [sta::get_full_name $pin]]]
    dict set arrival $inst_name [sta::time_sta_ui [dict get $corners fast]]
    dict set domain_of $inst_name $clock
  }
}
proc arrival_of {inst} {
  set name [plain_name [$inst getName]]
  if {![dict exists $::arrival $name]} {
    error "no clock arrival at $name"
  }
  return [dict get $::arrival $name]
}
proc leaf_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

# CLOCK TREE ABOVE THE LEAVES
# A link between two leaves sees the clock paths from their last common net
# with the early derate at launch and the late one at capture, so each leaf
# knows its nets up to the root and each net its arrival.
proc parent_net {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"
            && [[$input getMTerm] getName] in {A CLK}} {
          return [$input getNet]
        }
      }
    }
  }
  return {}
}

proc ancestors {net} {
  if {![dict exists $::ancestry $net]} {
    set nets {}
    for {set current $net} {$current ne {}} {set current [parent_net $current]} {
      lappend nets $current
      if {[llength $nets] > 50} {
        error "clock net [plain_name [$net getName]] has no root within 50 levels"
      }
    }
    dict set ::ancestry $net $nets
  }
  return [dict get $::ancestry $net]
}
set ancestry {}

proc net_arrival {net} {
  if {![dict exists $::net_arrivals $net]} {
    error "no clock arrival on net [plain_name [$net getName]]"
  }
  return [dict get $::net_arrivals $net]
}

proc measure_net_arrival {net} {
  if {![dict exists $::net_arrivals $net]} {
    set time {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        if {$pin ne {}} {
          set arrivals [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
          foreach clock [dict keys $arrivals] {
            set time [sta::time_sta_ui [dict get $arrivals $clock fast]]
          }
        }
      }
    }
    if {$time eq {}} {
      foreach bterm [$net getBTerms] {
        set time 0.0
      }
    }
    if {$time eq {}} {
      error "no clock arrival on net [plain_name [$net getName]]"
    }
    dict set ::net_arrivals $net $time
  }
  return [dict get $::net_arrivals $net]
}
set net_arrivals {}
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    foreach net [ancestors [leaf_of $inst]] {
      measure_net_arrival $net
    }
  }
}

# The hold that a link from leaf A to leaf B loses against a link inside one
# leaf, in ps, from the leaves' mean arrivals and 5% derates below their last
# common net.
proc link_loss {from_leaf from_time to_leaf to_time} {
  if {$from_leaf eq $to_leaf} {
    return 0.0
  }
  set above [ancestors $from_leaf]
  set common {}
  foreach net [ancestors $to_leaf] {
    if {$net in $above} {
      set common $net
      break
    }
  }
  if {$common eq {}} {
    return 0.0
  }
  set split [net_arrival $common]
  set kept [expr {($from_time - $to_time) - $::scan_derate * (($from_time - $split) + ($to_time - $split))}]
  return [expr {max(0.0, -$kept)}]
}

# Links between leaves, those into a later-clocked leaf and the worst such
# step, those that lose over 2 ps of hold, and the wire from port to port,
# centre to centre.
proc chain_figures {chain order} {
  set point [centre [dict get $chain in_port]]
  set wire 0
  set between 0
  set uphill 0
  set worst 0.0
  set losing 0
  set previous {}
  foreach inst $order {
    set wire [expr {$wire + [distance $point [centre $inst]]}]
    set point [centre $inst]
    if {$previous ne {} && [regexp {^SDFH.*SDFH} "[[$previous getMaster] getName] [[$inst getMaster] getName]"]
        && [leaf_of $previous] ne [leaf_of $inst]} {
      incr between
      set step [expr {[arrival_of $inst] - [arrival_of $previous]}]
      if {$step > 0} {
        incr uphill
        set worst [expr {max($worst, $step)}]
      }
      set loss [link_loss [leaf_of $previous] [arrival_of $previous] [leaf_of $inst] [arrival_of $inst]]
      if {$loss > 2.0} {
        incr losing
      }
    }
    set previous $inst
  }
  set wire [expr {$wire + [distance $point [centre [dict get $chain out_port]]]}]
  return [list $between $uphill $worst [um $wire] $losing]
}

proc report_chains {stage orders} {
  set flops 0
  set totals {0 0 0.0 0.0 0}
  dict for {chain order} $orders {
    incr flops [llength [lsearch -all -regexp [lmap inst $order {[$inst getMaster] getName}] {^SDFH}]]
    set figures [chain_figures [dict get $::chains $chain] $order]
    set totals [lmap total $totals figure $figures index {0 1 2 3 4} {
      expr {$index == 2 ? max($total, $figure) : $total + $figure}
    }]
  }
  lassign $totals between uphill worst wire losing
  puts [format "SCAN %-7s %d chains, %d flops, %d links between leaves, %d into a later leaf (worst %.1f ps), %d losing over 2 ps of hold, wire %.0f um" \
    $stage [dict size $orders] $flops $between $uphill $worst $losing $wire]
}

set stitched [dict map {chain record} $chains {dict get $record order}]
report_chains stitch $stitched

# HOLD AS STITCHED
report_hold stitch

# MEMBERSHIP
# Each chain keeps its length. Leaves go whole to the chains in stripes from
# west to east, and a leaf is cut only where a stripe ends. The cfg_clk flops
# and the lockup latch stay at the head of their chain.
set host {}
set host_head {}
set core_flops {}
set quota {}
dict for {chain order} $stitched {
  set cfg {}
  set lockup {}
  set core 0
  foreach inst $order {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      set lockup $inst
    } elseif {[dict get $domain_of [plain_name [$inst getName]]] eq "cfg_clk"} {
      lappend cfg $inst
    } else {
      lappend core_flops $inst
      incr core
    }
  }
  if {$lockup ne {}} {
    set host $chain
    set host_head [list $cfg $lockup]
  } elseif {[llength $cfg] > 0} {
    error "chain $chain holds cfg_clk flops without a lockup latch"
  }
  dict set quota $chain $core
}

set leaves {}
foreach inst $core_flops {
  dict lappend leaves [leaf_of $inst] $inst
}
set leaf_list {}
dict for {leaf members} $leaves {
  set sum 0
  foreach inst $members {
    incr sum [lindex [centre $inst] 0]
  }
  lappend leaf_list [list $leaf [expr {$sum / [llength $members]}] \
    [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [centre $inst] 0]}]]]
}
set leaf_list [lsort -integer -index 1 $leaf_list]

set by_port [lsort -integer -index 1 [lmap chain [dict keys $chains] {
  list $chain [lindex [centre [dict get $chains $chain in_port]] 0]
}]]
set members {}
set queue [concat {*}[lmap entry $leaf_list {lmap item [lindex $entry 2] {lindex $item 0}}]]
foreach entry $by_port {
  set chain [lindex $entry 0]
  set count [dict get $quota $chain]
  dict set members $chain [lrange $queue 0 $count-1]
  set queue [lrange $queue $count end]
}
if {[llength $queue] > 0} {
  error "[llength $queue] flops left over after the chains took their quotas"
}

# ORDER
# The next leaf is the one with the least wire to its nearest register plus
# scan_hold_weight for each ps of hold that the link would lose. Within a
# leaf the nearest register comes next.
proc nearest_order {group from} {
  set order {}
  while {[llength $group] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $group {
      set reach [distance $from [centre $inst]]
      if {$reach < $best_distance} {
        set best $index
        set best_distance $reach
      }
      incr index
    }
    set inst [lindex $group $best]
    lappend order $inst
    set from [centre $inst]
    set group [lreplace $group $best $best]
  }
  return $order
}

proc chain_order {flops from} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [leaf_of $inst] $inst
  }
  set leaves [lmap {leaf group} $groups {
    set sum 0.0
    foreach inst $group {
      set sum [expr {$sum + [arrival_of $inst]}]
    }
    list $leaf $group [expr {$sum / [llength $group]}]
  }]
  set order {}
  set current {}
  set weight [expr {$::scan_hold_weight * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  while {[llength $leaves] > 0} {
    set best 0
    set best_cost inf
    set index 0
    foreach entry $leaves {
      lassign $entry leaf group time
      set reach inf
      foreach inst $group {
        set reach [expr {min($reach, [distance $from [centre $inst]])}]
      }
      set cost $reach
      if {$current ne {}} {
        set cost [expr {$cost + $weight * [link_loss {*}$current $leaf $time]}]
      }
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $leaves $best] leaf group time
    set part [nearest_order $group $from]
    lappend order {*}$part
    set from [centre [lindex $part end]]
    set current [list $leaf $time]
    set leaves [lreplace $leaves $best $best]
  }
  return $order
}

set reordered {}
dict for {chain record} $chains {
  set from [centre [dict get $record in_port]]
  set order {}
  if {$chain eq $host} {
    lassign $host_head cfg lockup
    set order [chain_order $cfg $from]
    lappend order $lockup
    set from [centre $lockup]
  }
  lappend order {*}[chain_order [dict get $members $chain] $from]

  # A chain that ends on the first stage of a reset synchronizer fails the
  # crossing check, so that flop changes places with the one before it.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [regexp {u_(core|cfg)_reset\.stage\[0\]} [plain_name [[lindex $order $end] getName]]]} {
    set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
    incr end -1
  }
  dict set reordered $chain $order
}
report_chains reorder $reordered

# RESTITCH
dict for {chain record} $chains {
  foreach inst [dict get $stitched $chain] {
    [scan_input $inst] disconnect
  }
  [[dict get $record out_buffer] findITerm A] disconnect
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach buffer $link_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set link_buffers [lsearch -all -inline -not -exact $link_buffers $buffer]
      odb::dbInst_destroy $buffer
      incr removed
      set changed 1
      break
    }
  }
}
puts "SCAN $removed buffers removed from the stitched links"

set lines {}
dict for {chain order} $reordered {
  set record [dict get $chains $chain]
  set net [[[dict get $record in_buffer] findITerm Y] getNet]
  set position 0
  set body {}
  foreach inst $order {
    [scan_input $inst] connect $net
    set output [scan_output $inst]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_[plain_name [$inst getName]]]
      $output connect $net
    }
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      set domain [dict get $domain_of [plain_name [$inst getName]]]
      lappend body "  $position $domain [plain_name [$inst getName]]"
      incr position
    } else {
      lappend body "  lockup cfg_clk core_clk [plain_name [$inst getName]]"
    }
  }
  [[dict get $record out_buffer] findITerm A] connect $net
  lassign [chain_figures $record $order] between uphill worst wire losing
  lappend lines [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d inverting %d crossings %d wire_um %.1f" \
    $chain $chain $chain $position [expr {$position % 2}] [expr {$chain eq $host}] $wire] {*}$body
}

# CHAINS AS RESTITCHED
dict for {chain order} $reordered {
  set traced [trace_chain $chain]
  if {[dict get $traced order] ne $order || [dict get $traced link_buffers] ne {}} {
    error "chain $chain does not read back as reordered"
  }
  if {[llength $order] != [llength [dict get $stitched $chain]]} {
    error "chain $chain changed length"
  }
  if {[regexp {u_(core|cfg)_reset\.stage\[0\]} [plain_name [[lindex $order end] getName]]]} {
    error "chain $chain ends on a reset synchronizer's first stage"
  }
  if {$chain eq $host} {
    set head [llength [lindex $host_head 0]]
    if {[lindex $order $head] ne [lindex $host_head 1]
        || [lsort [lrange $order 0 $head-1]] ne [lsort [lindex $host_head 0]]} {
      error "chain $chain does not begin with its cfg_clk flops and the lockup latch"
    }
  }
}

set out [open $dft_dir/chains_tree.txt w]
puts $out [join $lines \n]
close $out

# HOLD AS REORDERED
estimate_parasitics -placement
report_hold reorder
report_cell_kinds scan-reorder
puts "RUNTIME scan-reorder [expr {[clock seconds] - $start}] s"
write_db $build_dir/4_2_reorder.odb
