set block [ord::get_db_block]
set ::micron [$block getDbUnitsPerMicron]
set chain_count 8
set balance_limit 0.10
if {[info exists ::env(DFT_DIR)]} {
  set dft_dir [file normalize $::env(DFT_DIR)]
} else {
  set dft_dir [file join [file dirname $build_dir] dft]
}
file mkdir $dft_dir

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Walks from a net back to the input port that drives it, through buffers,
# inverters and clock gates, and returns the port with the inversion count.
proc source_port {net} {
  if {[dict exists $::traced $net]} {
    return [dict get $::traced $net]
  }
  set start $net
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set result [list [plain [$bterm getName]] [expr {$inversions % 2}]]
        dict set ::traced $start $result
        return $result
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      error "net [plain [$net getName]] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [$driver findITerm A]
      if {[regexp {INV} $master]} {
        incr inversions
      }
    } else {
      error "cannot trace [plain [$start getName]] through [plain [$driver getName]] ($master)"
    }
    set net [$input getNet]
  }
}
set ::traced [dict create]

# SCAN CELLS
set shift_tie_net [$block findNet scan_shift_low]
if {$shift_tie_net eq "NULL"} {
  error "no scan_shift_low net: the chains are stitched already or scan flops were never swapped in"
}
set flops {}
set gates {}
set unscanned {}
set first_stages 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    lappend flops $inst
    incr first_stages [regexp {u_(core|cfg)_reset\.stage\[0\]} [plain [$inst getName]]]
  } elseif {[regexp {^ICG} $master]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|SDFL|DLL|DHL)} $master] && [cell_kind $inst] ne "spare"} {
    lappend unscanned [plain [$inst getName]]
  }
}
if {[llength $unscanned] > 0} {
  error "[llength $unscanned] flops or latches cannot join a rising-edge chain: [lrange $unscanned 0 4]"
}
if {$first_stages != 2} {
  error "expected the first stages of u_core_reset and u_cfg_reset, found $first_stages"
}

# SCAN ENABLE
foreach inst [concat $flops $gates] {
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [source_port $enable] ne {scan_en 0}} {
    error "[plain [$inst getName]] has SE off scan_en"
  }
}

# CLOCK DOMAINS
set domain_of [dict create]
set domain_size [dict create]
foreach flop $flops {
  set clock [[$flop findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "[plain [$flop getName]] has no clock"
  }
  lassign [source_port $clock] port inverted
  if {$inverted} {
    error "[plain [$flop getName]] is clocked by an inverted $port"
  }
  dict set domain_of $flop $port
  dict incr domain_size $port
}
set domains [dict keys [lsort -stride 2 -index 1 -integer -decreasing $domain_size]]
set main_domain [lindex $domains 0]
puts "SCAN [llength $flops] flops, [llength $gates] clock gates with SE on scan_en"
foreach domain $domains {
  puts "SCAN $domain [dict get $domain_size $domain] flops"
}

# PORTS, WEST TO EAST
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach direction {in out} {
    set scan_port($direction,$chain) {}
    foreach bterm [$block getBTerms] {
      if {[plain [$bterm getName]] eq "scan_$direction\[$chain\]"} {
        set scan_port($direction,$chain) $bterm
      }
    }
    if {$scan_port($direction,$chain) eq {}} {
      error "no port scan_$direction\[$chain\]"
    }
  }
  lappend chains [list $chain [lindex [centre $scan_port(in,$chain)] 0]]
}
set chains [lmap entry [lsort -integer -index 1 $chains] {lindex $entry 0}]

# STRIPES
# Chains take equal shares of the flops in stripes from west to east. Flops of
# the smaller clock domains all join the chain whose stripe holds their centre,
# at its head, so every chain changes clock tree at most once.
set total [llength $flops]
set quota {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend quota [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
}

set main_flops {}
set minor_flops {}
foreach flop $flops {
  set x [lindex [centre $flop] 0]
  if {[dict get $domain_of $flop] eq $main_domain} {
    lappend main_flops [list $flop $x]
  } else {
    lappend minor_flops [list $flop $x]
  }
}

set host {}
if {[llength $minor_flops] > 0} {
  set minor_x 0.0
  foreach entry $minor_flops {
    set minor_x [expr {$minor_x + [lindex $entry 1]}]
  }
  set minor_x [expr {$minor_x / [llength $minor_flops]}]
  set all_x [lsort -integer [lmap flop $flops {lindex [centre $flop] 0}]]
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set end [expr {$start + [lindex $quota $index] - 1}]
    if {$host eq {} && ($minor_x <= [lindex $all_x $end] || $index == $chain_count - 1)} {
      set host $index
    }
    set start [expr {$end + 1}]
  }
  lset quota $host [expr {[lindex $quota $host] - [llength $minor_flops]}]
  if {[lindex $quota $host] < 0} {
    error "[llength $minor_flops] flops outside $main_domain do not fit one chain"
  }
}

set main_flops [lsort -integer -index 1 $main_flops]
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set end [expr {$start + [lindex $quota $index] - 1}]
  set stripe($index) [lmap entry [lrange $main_flops $start $end] {lindex $entry 0}]
  set start [expr {$end + 1}]
}

# ORDER WITHIN A CHAIN
# A chain runs in lanes, north and south by turns, each lane a serpentine of
# horizontal bins, so it leaves and returns on the south edge beside its pins.
proc lane_order {lane upward from} {
  set points [lmap flop $lane {concat $flop [centre $flop]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set bin [expr {max(0.27 * $::micron, sqrt(3.0 * max($x1 - $x0, 1) * max($y1 - $y0, 1) / [llength $points]))}]
  set rows [dict create]
  foreach point $points {
    dict lappend rows [expr {int(([lindex $point 2] - $y0) / $bin)}] $point
  }
  set row_keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set row_keys [lreverse $row_keys]
  }
  set eastward [expr {abs([lindex $from 0] - $x0) <= abs([lindex $from 0] - $x1)}]
  set order {}
  foreach row $row_keys {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap point $sorted {lindex $point 0}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc nearest_order {group from} {
  set order {}
  while {[llength $group] > 0} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $group]} {incr index} {
      set reach [distance $from [centre [lindex $group $index]]]
      if {$reach < $best_distance} {
        set best $index
        set best_distance $reach
      }
    }
    set flop [lindex $group $best]
    lappend order $flop
    set from [centre $flop]
    set group [lreplace $group $best $best]
  }
  return $order
}

set core_mid_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set from [centre $scan_port(in,$chain)]
  set order {}
  if {$index eq $host} {
    foreach domain [lrange $domains 1 end] {
      set group {}
      foreach entry $minor_flops {
        if {[dict get $domain_of [lindex $entry 0]] eq $domain} {
          lappend group [lindex $entry 0]
        }
      }
      set group [nearest_order $group $from]
      lappend order {*}$group
      set from [centre [lindex $group end]]
    }
  }

  # Three lanes when the chain enters the core from the north, two otherwise.
  set lanes [expr {[lindex $from 1] > $core_mid_y ? 3 : 2}]
  set upward [expr {$lanes == 2}]
  set members [lsort -integer -index 1 [lmap flop $stripe($index) {list $flop [lindex [centre $flop] 0]}]]
  set count [llength $members]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $count / $lanes}]
    set last [expr {($lane + 1) * $count / $lanes - 1}]
    set part [lane_order [lmap entry [lrange $members $first $last] {lindex $entry 0}] $upward $from]
    lappend order {*}$part
    set from [centre [lindex $part end]]
    set upward [expr {!$upward}]
  }

  # A chain that ends on the first stage of a reset synchronizer fails the
  # crossing check, so that flop changes places with the one before it.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [regexp {u_(core|cfg)_reset\.stage\[0\]} [plain [[lindex $order $end] getName]]]} {
    set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
    incr end -1
  }
  set chain_order($chain) $order
}

# STITCHING
# SDFH has only QN, so each flop inverts the shift data and a chain of odd
# length returns the scan_in stream inverted.
$shift_tie_net setDoNotTouch 0
set lockups 0
set report [open $dft_dir/chains.txt w]
set summary {}
foreach chain [lsort -integer [array names chain_order]] {
  set order $chain_order($chain)
  set net [$scan_port(in,$chain) getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $scan_port(in,$chain) connect $net
  }
  set previous_domain {}
  set previous_point [centre $scan_port(in,$chain)]
  set wire 0
  set crossings {}
  set lines {}
  set position 0
  foreach flop $order {
    set domain [dict get $domain_of $flop]
    set point [centre $flop]

    # Lockup latch on the clock of the tree that the chain leaves, open while
    # that clock is low, so that the next flop sees the data half a cycle late.
    if {$previous_domain ne {} && $domain ne $previous_domain} {
      set source [lindex $order $position-1]
      regexp {_(ASAP7_75t_\w+)$} [[$source getMaster] getName] -> flavour
      set latch_master [[ord::get_db] findMaster DLLx2_$flavour]
      if {$latch_master eq "NULL"} {
        error "no DLLx2_$flavour in the library"
      }
      set name scan_lockup_$chain
      set latch [odb::dbInst_create $block $latch_master $name]
      $latch setLocation [expr {([lindex $previous_point 0] + [lindex $point 0]) / 2}] \
        [expr {([lindex $previous_point 1] + [lindex $point 1]) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      lappend crossings "$previous_domain>$domain"
      lappend lines "lockup $previous_domain $domain $name"
      incr lockups
    }

    set shift_in [$flop findITerm SI]
    if {[$shift_in getNet] ne $shift_tie_net} {
      error "[plain [$flop getName]] has SI off scan_shift_low"
    }
    $shift_in disconnect
    $shift_in connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain${chain}_$position]
      $output connect $net
    }
    set wire [expr {$wire + [distance $previous_point $point]}]
    lappend lines "$position $domain [plain [$flop getName]]"
    set previous_point $point
    set previous_domain $domain
    incr position
  }

  # scan_out leaves its tie, and any buffer that synthesis put after it, for
  # the last flop of the chain.
  set dead_net [$scan_port(out,$chain) getNet]
  if {$dead_net ne "NULL"} {
    $scan_port(out,$chain) disconnect
  }
  while {$dead_net ne "NULL" && [llength [$dead_net getBTerms]] == 0 && [llength [$dead_net getITerms]] == 1} {
    set driver [[lindex [$dead_net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^TIE} $master]} {
      set next NULL
    } elseif {[regexp {^BUF} $master]} {
      set next [[$driver findITerm A] getNet]
    } else {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dead_net
    set dead_net $next
  }
  $scan_port(out,$chain) connect $net
  set wire [expr {$wire + [distance $previous_point [centre $scan_port(out,$chain)]]}]

  set length [llength $order]
  set inverting [expr {$length % 2}]
  set wire_um [expr {double($wire) / $::micron}]
  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d inverting %d crossings %d wire_um %.1f" \
    $chain $chain $chain $length $inverting [llength $crossings] $wire_um]
  foreach line $lines {
    puts $report "  $line"
  }
  lappend summary [list $chain $length $inverting $crossings $wire_um]
}
close $report

# SHIFT TIE
if {[llength [$shift_tie_net getITerms]] != 1} {
  error "scan_shift_low still has [expr {[llength [$shift_tie_net getITerms]] - 1}] loads"
}
odb::dbInst_destroy [[lindex [$shift_tie_net getITerms] 0] getInst]
odb::dbNet_destroy $shift_tie_net
global_connect

# SUMMARY
set lengths [lmap entry $summary {lindex $entry 1}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $shortest}]
set lines [list [format "%-6s %7s %10s %-18s %8s" chain length inverting crossings wire_um]]
foreach entry $summary {
  lassign $entry chain length inverting crossings wire_um
  lappend lines [format "%-6d %7d %10s %-18s %8.1f" $chain $length [expr {$inverting ? "yes" : "no"}] \
    [expr {$crossings eq {} ? "none" : [join $crossings ,]}] $wire_um]
}
lappend lines [format "%d flops in %d chains, %d to %d long (spread %.1f%%, limit %.0f%%), %d lockup latches" \
  [llength $flops] $chain_count $shortest $longest [expr {100 * $spread}] [expr {100 * $balance_limit}] $lockups]
set out [open $dft_dir/scan_summary.txt w]
foreach line $lines {
  puts $out $line
  puts "SCAN $line"
}
close $out
if {$spread > $balance_limit} {
  error "chain lengths differ by [format %.1f [expr {100 * $spread}]]%"
}

# NETLIST FOR THE SHIFT SIMULATION
write_verilog $dft_dir/midships_stb_scan.v
if {[info exists ::env(SCAN_STITCH_ODB)]} {
  write_db $::env(SCAN_STITCH_ODB)
}
