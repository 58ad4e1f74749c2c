source [file join [file dirname [info script]] setup.tcl]

set start [clock seconds]
open_tree_stage $build_dir/4_2_reorder.odb
set block [ord::get_db_block]
report_stage cts-reorder

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# SHIFT MODE HOLD
# Scan paths are held off in functional mode, so their hold is repaired under
# the shift constraints and the functional ones are read again after it.
read_sdc [file join $root_dir flow constraints shift.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts-shift
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts-hold

# SETUP AFTER THE HOLD REPAIR
# Hold buffers on paths that share cells with setup paths can cost setup.
if {[sta::worst_slack -max -corner slow] < 0} {
  repair_timing -setup -repair_tns 100 -max_passes 20
  detailed_placement
  check_placement
  estimate_parasitics -placement
}

# REPORT
report_stage cts
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_design_area
puts "CELLS cts [llength [$block getInsts]] instances"
report_cell_kinds cts
report_port_buffers cts
puts "RUNTIME cts-repair [expr {[clock seconds] - $start}] s"

# New buffers come without supplies.
global_connect
write_db $build_dir/4_cts.odb
