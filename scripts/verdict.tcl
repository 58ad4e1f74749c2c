set passed 0
set failed 0
proc verdict {item problems summary} {
  if {[llength $problems] == 0} {
    puts "PASS $item: $summary"
    incr ::passed
  } else {
    foreach problem [lrange $problems 0 19] {
      puts "FAIL $item: $problem"
    }
    if {[llength $problems] > 20} {
      puts "FAIL $item: and [expr {[llength $problems] - 20}] more"
    }
    incr ::failed
  }
}
