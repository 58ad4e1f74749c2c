source [file join [file dirname [info script]] setup.tcl]

# Placement is timed at the slow corner alone. Hold comes with the clock tree.
open_stage $build_dir/2_pdn.odb slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL PLACEMENT
set options [list -density $place_density -pad_left 1 -pad_right 1]
if {$gpl_timing_driven} {
  lappend options -timing_driven
}
if {$gpl_routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
# New buffers come without supplies.
global_connect
write_db $build_dir/3_place_global.odb

source $pnr_dir/place_checks.tcl
