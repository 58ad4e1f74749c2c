# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block. Constant
# macro pins share a tie for each run of neighbouring pins on one edge, cut at
# tie_run_loads pins or a gap of tie_run_gap um, so that every tie net stays a
# few microns long. Any other load gets a tie of its own beside it.
set tie_index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^TIE} [$master getName]] || [cell_kind $inst] ne "tie"} {
    continue
  }
  set output {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      set output $term
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set runs {}
  set singles {}
  foreach term [$net getITerms] {
    if {$term eq $output} {
      continue
    }
    set load [$term getInst]
    set box [$term getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$load getMaster] isBlock]} {
      dict lappend runs $load [list {*}$point $term]
    } else {
      lappend singles [list {*}$point $term]
    }
  }
  if {[llength [$net getBTerms]]} {
    error "tie net [$net getName] reaches a port"
  }

  set groups [lmap single $singles {list $single}]
  dict for {macro pins} $runs {
    set box [$macro getBBox]
    set pins [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
    set group {}
    set last {}
    foreach pin $pins {
      if {[llength $group] >= $tie_run_loads ||
          ($last ne {} && abs([lindex $pin 0] - [lindex $last 0]) + abs([lindex $pin 1] - [lindex $last 1]) > [dbu $tie_run_gap])} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
      set last $pin
    }
    if {$group ne {}} {
      lappend groups $group
    }
  }

  foreach group $groups {
    set x 0
    set y 0
    foreach pin $group {
      incr x [lindex $pin 0]
      incr y [lindex $pin 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set load [[lindex $group 0 2] getInst]
    if {[[$load getMaster] isBlock]} {
      # Step out of the macro and its halo, on the side of the pins.
      set box [$load getBBox]
      set out [dbu [expr {$macro_halo + 0.5}]]
      set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
        0 { set x [expr {[$box xMin] - $out}] }
        1 { set x [expr {[$box xMax] + $out}] }
        2 { set y [expr {[$box yMin] - $out}] }
        3 { set y [expr {[$box yMax] + $out}] }
      }
    }
    set tie [odb::dbInst_create $block $master tie_[incr tie_index]]
    set tie_net [odb::dbNet_create $block tie_net_$tie_index]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach pin $group {
      [lindex $pin 2] disconnect
      [lindex $pin 2] connect $tie_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "TIES $tie_index tie cells after sharing"

