if {[llength $argv] < 3 || [llength $argv] > 4} {
  puts "usage: tclsh scripts/scan_shift.tcl NETLIST CHAINS_FILE WORK_DIR ?CUT_CHAIN?"
  exit 2
}
lassign $argv netlist chains_file work_dir cut_chain
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set cell_dir [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set time_limit 3600
file mkdir $work_dir

proc fail {message} {
  puts "SCAN SHIFT FAIL $message"
  exit 1
}

# CHAIN TABLE
set plusargs {}
set chain_count 0
set in [open $chains_file]
while {[gets $in line] >= 0} {
  if {[regexp {^chain (\d+) .* length (\d+) inverting (\d+)} $line -> chain length inverting]} {
    lappend plusargs +length$chain=$length +inverting$chain=$inverting
    set members($chain) {}
    incr chain_count
  } elseif {[regexp {^\s+(\d+) \S+ (\S+)$} $line -> position name]} {
    lappend members($chain) $name
  } elseif {![regexp {^\s+lockup } $line]} {
    fail "unparsed line in $chains_file: $line"
  }
}
close $in
if {$chain_count != 8} {
  fail "$chains_file lists $chain_count chains"
}

# NETLIST COPY
# Every flavour maps to the kit's RVT models, which are the only ones shipped.
set in [open $netlist]
set text [read $in]
close $in
regsub -all {\m(\w+)_ASAP7_75t_(L|SL|SRAM)\M} $text {\1_ASAP7_75t_R} text
puts "netlist [file tail $netlist]: [regexp -all {\mSDFHx\d+_ASAP7_75t_R\M} $text] scan flops"

# A cut chain loses the shift input of its middle flop.
if {$cut_chain ne {}} {
  set victim [lindex $members($cut_chain) [expr {[llength $members($cut_chain)] / 2}]]
  set reference [expr {[regexp {^[A-Za-z_][\w$]*$} $victim] ? $victim : "\\$victim "}]
  set start [string first "_ASAP7_75t_R $reference" $text]
  if {$start < 0} {
    fail "flop $victim of chain $cut_chain not found in the netlist"
  }
  set end [string first ";" $text $start]
  set cell [string range $text $start $end]
  if {![regsub {\.SI\([^)]*\)} $cell {.SI(1'b0)} cut_cell]} {
    fail "flop $victim has no SI connection"
  }
  set text [string replace $text $start $end $cut_cell]
  puts "chain $cut_chain cut at $victim"
}
set out [open $work_dir/netlist.v w]
puts -nonewline $out $text
close $out

# COMPILE
set sources [list $root_dir/scripts/scan_shift.sv $work_dir/netlist.v {*}[glob $root_dir/rtl/models/*.sv]]
foreach group {SEQ SIMPLE AO OA INVBUF} {
  lappend sources {*}[glob $cell_dir/asap7sc7p5t_${group}_RVT_TT_*.v]
}
lappend sources $cell_dir/empty.v
if {[catch {exec iverilog -g2012 -s scan_shift_tb -o $work_dir/scan_shift.vvp {*}$sources \
    > $work_dir/compile.log 2>@1} message]} {
  puts [exec grep -v -e {sorry: ifnone} -e {Timing checks are not supported} $work_dir/compile.log | head -20]
  fail "compile: $message"
}

# SHIFT
set start [clock seconds]
catch {exec timeout $time_limit vvp -n $work_dir/scan_shift.vvp {*}$plusargs > $work_dir/shift.log 2>@1}
set in [open $work_dir/shift.log]
set log [read $in]
close $in
foreach line [split $log \n] {
  if {[regexp {^(chain |SCAN SHIFT)} $line]} {
    puts $line
  }
}
puts "simulation [expr {[clock seconds] - $start}] s, log in $work_dir/shift.log"
if {![regexp -line {^SCAN SHIFT (PASS|FAIL)$} $log]} {
  fail "no verdict from the simulation (crash or time-out)"
}
if {![regexp -line {^SCAN SHIFT PASS$} $log]} {
  exit 1
}
