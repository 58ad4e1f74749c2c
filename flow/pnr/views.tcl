source [file join [file dirname [info script]] setup.tcl]
set_thread_count 6

set views_dir [file normalize $::env(VIEWS_DIR)]
set report_dir [file normalize $::env(ROUTE_REPORTS)]
set corner $::env(VIEW_CORNER)
file mkdir $views_dir
set ::clock_tree_built 1

# LIBRARIES
# One corner a session, or the model of one corner takes another's
# clock-to-output.
set token [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach lib [kit_files *_${token}_*.lib*] {
  read_liberty -corner $corner $lib
}
foreach macro $macro_masters {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}
read_db $build_dir/6_final.odb
set_parasitics

# PARASITICS
set spef $views_dir/$design.$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# TIMING MODEL
# The model is written without set_driving_cell, which write_timing_model
# would otherwise count into every arc from a clock port.
set sdc_text [read [set channel [open $sdc_func]]]
close $channel
set channel [open $report_dir/views_$corner.sdc w]
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $report_dir/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts [format "VIEWS %s setup %.1f hold %.1f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# CORNER-FREE VIEWS
# Written once, by the slow session.
if {$corner eq "slow"} {
  write_abstract_lef $views_dir/$design.lef
  write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $views_dir/$design.v

  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/$design.func.sdc
  read_sdc [file join $root_dir flow constraints shift.sdc]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/$design.shift.sdc

  file copy -force $build_dir/6_final.gds $views_dir/$design.gds
  file copy -force $build_dir/$design.pin_order $views_dir/$design.pin_order
}
