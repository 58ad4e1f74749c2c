set root_dir [file normalize [file join [file dirname [info script]] ..]]
source $root_dir/flow/pnr/setup.tcl

set spread_limit 15.0                  ;# um, Manhattan, to the nearest spare flop
set spread_step 0.5                    ;# um between samples along a row
set share_min 0.01                     ;# spares per logic cell
set share_max 0.02

source [file join [file dirname [info script]] verdict.tcl]

# A check that cannot run fails.
proc check {item body} {
  if {[llength $::spares] == 0} {
    puts "FAIL $item: no spare cells (instances named spare_*) in the database"
    incr ::failed
  } elseif {[catch {uplevel 1 $body} message]} {
    puts "FAIL $item: cannot run ($message)"
    incr ::failed
  }
}

# INPUTS
if {![info exists ::env(CHECK_DATABASE)] || ![file readable $::env(CHECK_DATABASE)]} {
  puts "FAIL database: [expr {[info exists ::env(CHECK_DATABASE)] ? "cannot read $::env(CHECK_DATABASE)" : "CHECK_DATABASE names no database"}]"
  exit 1
}
set database [file normalize $::env(CHECK_DATABASE)]
set plan_file [file normalize [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "$root_dir/doc/plan.rst"}]]

read_physical
read_db $database
set block [ord::get_db_block]

# SPARES BY ISLAND
proc island {inst} {
  if {[regexp {^spare_(i\d+)_} [plain_name [$inst getName]] -> id]} {
    return $id
  }
  return {}
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# The single cell that drives a net with no port on it, or nothing.
proc net_driver {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend found $term
    }
  }
  if {[llength $found] != 1 || [llength [$net getBTerms]] > 0} {
    return {}
  }
  return [lindex $found 0]
}

set spares {}
set ties {}
set logic 0
foreach inst [$block getInsts] {
  switch [cell_kind $inst] {
    spare { lappend spares $inst }
    spare_tie { lappend ties $inst }
    logic { incr logic }
  }
}
set spares [lmap entry [lsort -dictionary -index 0 [lmap inst $spares {list [plain_name [$inst getName]] $inst}]] {lindex $entry 1}]
set ties [lmap entry [lsort -dictionary -index 0 [lmap inst $ties {list [plain_name [$inst getName]] $inst}]] {lindex $entry 1}]
set islands [dict create]
set masters [dict create]
foreach inst [concat $spares $ties] {
  dict lappend islands [island $inst] $inst
}
foreach inst $spares {
  dict incr masters [[$inst getMaster] getName]
}
set tie_masters [dict create]
foreach inst $ties {
  dict incr tie_masters [[$inst getMaster] getName]
}
set island_ids [lsort [lsearch -all -inline -not -exact [dict keys $islands] {}]]

puts "SPARES [llength $island_ids] islands, [llength $spares] cells and [llength $ties] tie cells"
foreach master [lsort [dict keys $masters]] {
  puts "SPARES $master [dict get $masters $master]"
}
foreach master [lsort [dict keys $tie_masters]] {
  puts "SPARES $master [dict get $tie_masters $master] (tie)"
}

# PLAN
# The section's :Islands: field and the first simple table after it, whose
# rows begin with a master and its number per island.
proc read_plan {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set start -1
  for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    if {[string trim [lindex $lines $i]] eq "Spare cells" && [regexp {^-{11,}\s*$} [lindex $lines $i+1]]} {
      set start [expr {$i + 2}]
      break
    }
  }
  if {$start < 0} {
    error "no section Spare cells in $file"
  }
  set end [llength $lines]
  for {set i $start} {$i < [llength $lines] - 1} {incr i} {
    set text [string trimright [lindex $lines $i]]
    if {$text ne {} && ![string is space [string index $text 0]]
        && [regexp {^([-=])\1*\s*$} [lindex $lines $i+1]] && [string length [string trim [lindex $lines $i+1]]] >= [string length $text]} {
      set end $i
      break
    }
  }
  set section [lrange $lines $start [expr {$end - 1}]]

  set fields [lsearch -all -inline -regexp $section {^\s*:Islands:}]
  if {[llength $fields] != 1 || ![regexp {^\s*:Islands:\s+(\d+)\s*$} [lindex $fields 0] -> count]} {
    error "expected one line :Islands: N in the Spare cells section, found [llength $fields] ([lindex $fields 0])"
  }

  set borders [lsearch -all -regexp $section {^\s*=+( +=+)*\s*$}]
  if {[llength $borders] < 2} {
    error "no simple table in the Spare cells section"
  }
  set first [lindex $borders 0]
  set body $first
  set last {}
  foreach border [lrange $borders 1 end] {
    if {[string trim [lindex $section $border+1]] eq {}} {
      set last $border
      break
    }
    set body $border
  }
  if {$last eq {}} {
    error "the table in the Spare cells section has no closing border"
  }
  set column [string first = [lindex $section $first]]
  set table [dict create]
  foreach line [lrange $section [expr {$body + 1}] [expr {$last - 1}]] {
    if {[string trim $line] eq {} || [string is space [string index $line $column]]} {
      continue
    }
    if {![regexp {^\s*([A-Za-z]\w*)\s+(\d+)(\s|$)} $line -> master number]} {
      error "unparsed table row: [string trim $line]"
    }
    if {[dict exists $table $master]} {
      error "$master appears twice in the table"
    }
    dict set table $master $number
  }
  if {[dict size $table] == 0} {
    error "the table in the Spare cells section has no rows"
  }
  return [list $count $table]
}

# The route fix swaps every TIEHIx1 to another flavour, so a tie row of the
# table matches any flavour. Flops and gates match by exact name, since no
# stage swaps a cell that drives nothing.
proc tie_stem {master} {
  regsub {_ASAP7_75t_\w+$} $master {} stem
  return $stem
}

# COUNT
check count {
  set problems {}
  set share [expr {$logic > 0 ? double([llength $spares]) / $logic : 0.0}]
  if {$share < $share_min || $share > $share_max} {
    lappend problems [format "%d spares for %d logic cells is %.2f%%, outside %.0f%% to %.0f%%" \
      [llength $spares] $logic [expr {100 * $share}] [expr {100 * $share_min}] [expr {100 * $share_max}]]
  }
  verdict count $problems [format "%d spares for %d logic cells, %.2f%% (%.0f%% to %.0f%%)" \
    [llength $spares] $logic [expr {100 * $share}] [expr {100 * $share_min}] [expr {100 * $share_max}]]
}

# MIX
check mix {
  set problems {}
  lassign [read_plan $plan_file] planned table
  foreach master [dict keys $table] {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      lappend problems "the plan names $master, which is in no library read"
    }
  }
  if {[dict exists $islands {}]} {
    foreach inst [dict get $islands {}] {
      lappend problems "[plain_name [$inst getName]] names no island (spare_iN_...)"
    }
  }
  if {[llength $island_ids] != $planned} {
    lappend problems "[llength $island_ids] islands, the plan asks for $planned"
  }
  set expected_cells [dict create]
  set expected_ties [dict create]
  dict for {master number} $table {
    if {$number == 0} {
      continue
    }
    if {[regexp {^TIE} $master]} {
      dict set expected_ties [tie_stem $master] $number
    } else {
      dict set expected_cells $master $number
    }
  }
  foreach id $island_ids {
    set cells [dict create]
    set island_ties [dict create]
    foreach inst [dict get $islands $id] {
      set master [[$inst getMaster] getName]
      if {[cell_kind $inst] eq "spare_tie"} {
        dict incr island_ties [tie_stem $master]
      } else {
        dict incr cells $master
      }
    }
    foreach master [lsort -unique [concat [dict keys $cells] [dict keys $expected_cells]]] {
      set have [expr {[dict exists $cells $master] ? [dict get $cells $master] : 0}]
      set want [expr {[dict exists $expected_cells $master] ? [dict get $expected_cells $master] : 0}]
      if {$have != $want} {
        lappend problems "$id holds $have $master, the plan asks for $want"
      }
    }
    foreach stem [dict keys $expected_ties] {
      set have [expr {[dict exists $island_ties $stem] ? [dict get $island_ties $stem] : 0}]
      if {$have != [dict get $expected_ties $stem]} {
        lappend problems "$id holds $have $stem ties, the plan asks for [dict get $expected_ties $stem]"
      }
    }
  }
  set rows [lmap {master number} $table {list $master $number}]
  verdict mix $problems "[llength $island_ids] islands as planned, each with [join [lmap row $rows {join $row { x }}] {, }]"
}

# SPREAD
# Each row is sampled along its centre line. Per row, the nearest flop comes
# from two sweeps over the flops sorted by x, one from each side.
check spread {
  set problems {}
  set flops {}
  foreach inst $spares {
    if {![is_flop $inst]} {
      continue
    }
    if {![$inst isPlaced]} {
      lappend problems "[plain_name [$inst getName]] is not placed"
      continue
    }
    set box [$inst getBBox]
    lappend flops [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [plain_name [$inst getName]]]
  }
  if {[llength $flops] == 0} {
    lappend problems "no placed spare flop"
  }
  set flops [lsort -real -index 0 $flops]
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_outs [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
        [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
    }
  }
  set samples 0
  set over 0
  set worst -1.0
  set worst_at {}
  set row_count 0
  foreach row [expr {[llength $flops] > 0 ? [$block getRows] : {}}] {
    if {[[$row getSite] getName] ne $site_name} {
      continue
    }
    incr row_count
    set box [$row getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set blocked {}
    foreach keep_out $keep_outs {
      lassign $keep_out kx0 ky0 kx1 ky1
      if {$y >= $ky0 && $y <= $ky1} {
        lappend blocked [list $kx0 $kx1]
      }
    }
    set points {}
    set steps [expr {int(floor(($x1 - $x0) / $spread_step + 1e-9))}]
    for {set k 0} {$k <= $steps} {incr k} {
      lappend points [expr {$x0 + $k * $spread_step}]
    }
    if {$x1 - [lindex $points end] > 1e-6} {
      lappend points $x1
    }
    set points [lmap x $points {
      set inside 0
      foreach span $blocked {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set inside 1
          break
        }
      }
      if {$inside} continue
      set x
    }]
    if {[llength $points] == 0} {
      continue
    }

    # west of each point: x + (dy - fx), east: (dy + fx) - x
    set west {}
    set best Inf
    set best_name {}
    set index 0
    foreach x $points {
      while {$index < [llength $flops] && [lindex $flops $index 0] <= $x} {
        lassign [lindex $flops $index] fx fy name
        set key [expr {abs($fy - $y) - $fx}]
        if {$key < $best} {
          set best $key
          set best_name $name
        }
        incr index
      }
      lappend west [list [expr {$x + $best}] $best_name]
    }
    set best Inf
    set best_name {}
    set index [expr {[llength $flops] - 1}]
    for {set k [expr {[llength $points] - 1}]} {$k >= 0} {incr k -1} {
      set x [lindex $points $k]
      while {$index >= 0 && [lindex $flops $index 0] >= $x} {
        lassign [lindex $flops $index] fx fy name
        set key [expr {abs($fy - $y) + $fx}]
        if {$key < $best} {
          set best $key
          set best_name $name
        }
        incr index -1
      }
      lassign [lindex $west $k] distance name
      if {$best - $x < $distance} {
        set distance [expr {$best - $x}]
        set name $best_name
      }
      incr samples
      if {$distance > $spread_limit} {
        incr over
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_at [list $x $y $name]
      }
    }
  }
  if {$samples == 0} {
    lappend problems "no point sampled on $row_count rows"
  } elseif {$worst > $spread_limit} {
    lassign $worst_at x y name
    lappend problems [format "%d of %d points lie over %.1f um from a spare flop, the worst %.2f um at (%.2f, %.2f), nearest %s" \
      $over $samples $spread_limit $worst $x $y $name]
  }
  lassign $worst_at x y name
  verdict spread $problems [format "worst %.2f um at (%.2f, %.2f) from %s, limit %.1f um, %d points on %d rows, %d spare flops" \
    $worst $x $y $name $spread_limit $samples $row_count [llength $flops]]
}

# TIED
check tied {
  set problems {}
  set tied 0
  foreach inst $spares {
    set name [plain_name [$inst getName]]
    set id [island $inst]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set pin [[$term getMTerm] getName]
      set net [$term getNet]
      if {$net eq "NULL"} {
        lappend problems "$name/$pin is unconnected"
        continue
      }
      set source [net_driver $net]
      if {$source eq {} || [cell_kind [$source getInst]] ne "spare_tie" || [island [$source getInst]] ne $id} {
        lappend problems "$name/$pin is on [plain_name [$net getName]], which no tie cell of $id drives alone"
        continue
      }
      if {$id eq {} || ![string match "spare_${id}_*" [plain_name [$net getName]]]} {
        lappend problems "$name/$pin is on [plain_name [$net getName]], not a net named spare_${id}_*"
        continue
      }
      incr tied
    }
  }
  foreach tie $ties {
    set id [island $tie]
    foreach term [$tie getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set net [$term getNet]
      if {[llength [$net getBTerms]] > 0} {
        lappend problems "[plain_name [$net getName]] reaches a port"
      }
      foreach load [$net getITerms] {
        if {$load eq $term} {
          continue
        }
        set inst [$load getInst]
        if {[cell_kind $inst] ne "spare" || [island $inst] ne $id} {
          lappend problems "[plain_name [$net getName]] of $id also reaches [plain_name [$inst getName]]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  verdict tied $problems "$tied spare inputs on their own island's tie nets, [llength $ties] tie cells"
}

# OPEN
check open {
  set problems {}
  set outputs 0
  foreach inst $spares {
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$term getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend problems "[plain_name [$inst getName]]/[[$term getMTerm] getName] drives [plain_name [$net getName]]"
      }
    }
  }
  verdict open $problems "$outputs spare outputs open"
}

# CHAINS
# Scan nets are those of the scan ports, of every shift input and scan enable
# pin outside the spares, and the shift tie net left before stitching.
check chains {
  set problems {}
  set scan_nets [dict create]
  foreach port [$block getBTerms] {
    if {[regexp {^(scan_en|scan_in|scan_out)} [plain_name [$port getName]]] && [$port getNet] ne "NULL"} {
      dict set scan_nets [$port getNet] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [plain_name [$inst getName]]]} {
      continue
    }
    foreach pin {SI SE} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && $term ne {} && [$term getNet] ne "NULL"} {
        dict set scan_nets [$term getNet] 1
      }
    }
  }
  set shift_tie [$block findNet scan_shift_low]
  if {$shift_tie ne "NULL"} {
    dict set scan_nets $shift_tie 1
  }
  set flops 0
  foreach inst $spares {
    set name [plain_name [$inst getName]]
    set master [$inst getMaster]
    if {[regexp {^SDF} [$master getName]] || [$master findMTerm SI] ne "NULL" || [$master findMTerm SE] ne "NULL"} {
      lappend problems "$name is a scan cell ([$master getName])"
    }
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [dict exists $scan_nets [$term getNet]]} {
        lappend problems "$name/[[$term getMTerm] getName] is on scan net [plain_name [[$term getNet] getName]]"
      }
    }
    if {![is_flop $inst]} {
      continue
    }
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      lappend problems "$name/CLK is unconnected"
      continue
    }
    set source [net_driver $net]
    if {[$net getSigType] eq "CLOCK" || $source eq {} || ![regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
      lappend problems "$name/CLK is on [plain_name [$net getName]], not a tie net"
    }
  }
  verdict chains $problems "$flops spare flops with tied clocks, no spare on the [dict size $scan_nets] scan nets"
}

# DONT TOUCH
check dont_touch {
  set problems {}
  set gates 0
  set flops 0
  foreach inst $spares {
    if {[is_flop $inst]} {
      incr flops
      if {[$inst isDoNotTouch]} {
        lappend problems "spare flop [plain_name [$inst getName]] is dont_touch"
      }
    } else {
      incr gates
      if {![$inst isDoNotTouch]} {
        lappend problems "spare gate [plain_name [$inst getName]] is not dont_touch"
      }
    }
  }
  verdict dont_touch $problems "$gates spare gates dont_touch, $flops spare flops not"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
