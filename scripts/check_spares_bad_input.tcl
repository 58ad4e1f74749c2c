# Leaves one input of a spare gate floating, for the check's own test.
set target $::env(SELFTEST_DATABASE)
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_i\d+_} [$inst getName]] && ![regexp {^TIE} [[$inst getMaster] getName]]
      && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    lappend gates [list [$inst getName] $inst]
  }
}
if {[llength $gates] == 0} {
  error "no spare gate in $::env(CHECK_DATABASE)"
}
set victim [lindex [lsort -dictionary -index 0 $gates] 0 1]
set input {}
foreach term [$victim getITerms] {
  if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
    set input $term
    break
  }
}
if {$input eq {}} {
  error "[$victim getName] has no connected input"
}

# The database refuses to edit a pin of a dont_touch cell or net, so both
# flags are lifted for the edit and set again.
set net [$input getNet]
set cell_frozen [$victim isDoNotTouch]
set net_frozen [$net isDoNotTouch]
$victim setDoNotTouch 0
$net setDoNotTouch 0
$input disconnect
$victim setDoNotTouch $cell_frozen
$net setDoNotTouch $net_frozen
write_db $target
puts "[$victim getName]/[[$input getMTerm] getName] left floating in $target"
