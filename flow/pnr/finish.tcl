source [file join [file dirname [info script]] setup.tcl]
set_thread_count 6

set start [clock seconds]
set report_dir [file normalize $::env(ROUTE_REPORTS)]
read_physical
read_timing
read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]
set_parasitics

# FILL
# Plain fillers only, since decaps added after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# ROW COVERAGE
# Every site of every row holds a cell, so the wells and rails run unbroken.
set row_length {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_length [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set covered {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [dict exists $row_length [$box yMin]]} {
    dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
  }
}
set short_rows 0
dict for {y length} $row_length {
  if {![dict exists $covered $y] || [dict get $covered $y] != $length} {
    incr short_rows
  }
}
if {$short_rows > 0} {
  error "$short_rows rows are not filled"
}

# ROUTING COMPLETE
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets have no wires, among them [lrange $unrouted 0 4]"
}
set antennas [check_antennas -report_file $report_dir/6_antennas.rpt]
puts "ANTENNA final $antennas violations"

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# GDS
# The run-time technology file names its LEFs from the DEF's folder, as KLayout
# reads them from there. The fakeram and fakeregfile macros have no layout.
set lefs [concat $platform_dir/lef/asap7_tech_1x_201209.lef [kit_files *.lef] \
  [lmap macro $macro_masters {file join $platform_dir lef $macro.lef}]]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $report_dir/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $build_dir
set cell_gds [lmap flavour {L R SL} {file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def -rd in_files=$cell_gds \
  -rd seal_file= -rd out_file=$build_dir/6_final.gds -rd tech_file=$report_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/6_final.spef

# The SDC is read between two reads of the SPEF, since the mean clock arrival
# needs wire loads and a load set after the SPEF is timed wrongly until the
# SPEF is read again.
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/6_final.spef
}
foreach corner {slow fast} {
  puts [format "TIMING final %-4s setup %.1f tns %.1f hold %.1f tns %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_clock_skew -setup -digits 1
report_design_area
puts "CELLS final [llength [$block getInsts]] instances"
report_cell_kinds final
report_port_buffers final

# ELECTRICAL
# Slew and load on the extracted database, over both corners. A miss is
# reported here and left to the ECO stage. Neither Liberty nor the SDC limits
# fanout, and the fanout count crashes the timer (signal 11), so it is left out.
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report_dir/6_electrical.rpt
puts [format "ELECTRICAL final slew %d capacitance %d violations, pins in %s" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $report_dir/6_electrical.rpt]
puts "RUNTIME final [expr {[clock seconds] - $start}] s"
