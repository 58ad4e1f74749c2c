set block [ord::get_db_block]

# SCAN ENABLE AND SHIFT INPUT
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Shift inputs wait on one tie net until the chains are stitched after global
# placement. The net is dont_touch, so repair leaves it unbuffered.
set tie_master [find_master $tie_low_pattern]
foreach term [$tie_master getMTerms] {
  if {[$term getSigType] eq "SIGNAL"} {
    set tie_pin [$term getName]
  }
}
set scan_tie [odb::dbInst_create $block $tie_master scan_shift_tie]
set scan_tie_net [odb::dbNet_create $block scan_shift_low]
[$scan_tie findITerm $tie_pin] connect $scan_tie_net

# FLOPS TO SCAN TWINS
# swapMaster refuses a master with two more pins, so each flop is rebuilt
# under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq {}} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tie_net
  incr swapped
}

$scan_tie_net setDoNotTouch 1

# CLOCK GATE TEST ENABLES
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if {$old ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
  }
  # drop a tie cell that now drives nothing
  if {$old ne "NULL" && $old ne $scan_enable && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[regexp {^TIE} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  incr gates
}

set plain 0
set unclocked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  incr plain [regexp {^DFF} $master]
  if {[regexp {^SDF} $master] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    incr unclocked
  }
}
puts "SCAN swapped $swapped flops, $gates clock gates on scan_en, $plain flops without a scan twin"
if {$plain > 0 || $unclocked > 0} {
  error "$plain flops have no scan twin, $unclocked scan flops have no clock"
}
