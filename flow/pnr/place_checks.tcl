# CHECKS ON THE GLOBAL PLACEMENT
# Sourced by place_global.tcl with the design and the func SDC loaded. Each miss is listed, then the
# stage fails, so a placement that rests on a broken constraint or floorplan never goes further.
set block [ord::get_db_block]
set problems {}

# Unconstrained endpoints. The reset synchronizers' first stages have only a set_max_delay, which
# check_setup does not count, so an endpoint passes when a max-delay path reaches it.
sta::with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints }
foreach line [split $setup_log \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {[find_timing_paths -to [get_pins $pin] -path_delay max] eq {}} {
      lappend problems "unconstrained endpoint $pin"
    }
  }
}

# Macros inside the core, on the site grid, clear of each other
set core [$block getCoreArea]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {
  list $inst [[$inst getMaster] getType]
}] BLOCK]
foreach entry $macros {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set name [plain_name [$inst getName]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend problems "macro $name is off the site grid"
  }
  foreach other $macros {
    set other_inst [lindex $other 0]
    if {$other_inst == $inst} continue
    set other_box [$other_inst getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macro $name overlaps [plain_name [$other_inst getName]]"
    }
  }
}

# Supply pins of every instance on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend problems "supply pin [plain_name [$inst getName]]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies > 5} {
  lappend problems "[expr {$open_supplies - 5}] more supply pins are not on a supply net"
}

foreach problem $problems {
  puts "CHECK $problem"
}
if {$problems ne {}} {
  error "[llength $problems] placement checks failed"
}
puts "CHECK [llength $macros] macros legal, every supply pin connected, no unconstrained endpoint"
