if {[llength $argv] < 2} {
  puts "usage: tclsh scripts/reset_xprop.tcl WORK_DIR rtl ?REPLACEMENT.sv ...?"
  puts "       tclsh scripts/reset_xprop.tcl WORK_DIR netlist NETLIST"
  exit 2
}
set argv [lassign $argv work_dir view]
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set cell_dir [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set time_limit 600
file mkdir $work_dir

proc fail {message} {
  puts "RESET XPROP FAIL $message"
  exit 1
}

# SOURCES
# A replacement takes the place of the RTL file of the same name.
set sources [list $root_dir/scripts/reset_xprop.sv {*}[glob $root_dir/rtl/models/*.sv]]
switch $view {
  rtl {
    set replaced 0
    set in [open $root_dir/rtl/files.f]
    foreach line [split [read $in] \n] {
      set file [string trim [regsub {//.*|#.*} $line {}]]
      if {$file eq {}} {
        continue
      }
      foreach replacement $argv {
        if {[file tail $replacement] eq [file tail $file]} {
          set file [file normalize $replacement]
          incr replaced
        }
      }
      lappend sources [file join $root_dir $file]
    }
    close $in
    if {$replaced != [llength $argv]} {
      fail "[expr {[llength $argv] - $replaced}] replacement files match no RTL file"
    }
  }
  netlist {
    if {[llength $argv] != 1} {
      fail "netlist view needs one netlist"
    }
    # Every flavour maps to the kit's RVT models, which are the only ones shipped.
    set in [open [lindex $argv 0]]
    set text [read $in]
    close $in
    regsub -all {\m(\w+)_ASAP7_75t_(L|SL|SRAM)\M} $text {\1_ASAP7_75t_R} text
    set out [open $work_dir/netlist.v w]
    puts -nonewline $out $text
    close $out
    lappend sources $work_dir/netlist.v
    foreach group {SEQ SIMPLE AO OA INVBUF} {
      lappend sources {*}[glob $cell_dir/asap7sc7p5t_${group}_RVT_TT_*.v]
    }
    lappend sources $cell_dir/empty.v
  }
  default {
    fail "unknown view $view"
  }
}

# COMPILE AND RUN
if {[catch {exec iverilog -g2012 -s reset_xprop_tb -o $work_dir/reset_xprop.vvp {*}$sources \
    > $work_dir/compile.log 2>@1} message]} {
  puts [exec grep -v -e {sorry: ifnone} -e {Timing checks are not supported} $work_dir/compile.log | head -20]
  fail "compile: $message"
}
catch {exec timeout $time_limit vvp -n $work_dir/reset_xprop.vvp > $work_dir/reset_xprop.log 2>@1}
set in [open $work_dir/reset_xprop.log]
set log [read $in]
close $in
puts -nonewline $log
if {![regexp -line {^RESET XPROP (PASS|FAIL)$} $log]} {
  fail "no verdict from the simulation (crash or time-out)"
}
if {![regexp -line {^RESET XPROP PASS$} $log]} {
  exit 1
}
