source [file join [file dirname [info script]] setup.tcl]

read_physical
read_verilog $netlist
link_design $design

# OUTLINE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

source $pnr_dir/scan_swap.tcl

# MACROS
source $pnr_dir/grid_plan.tcl
source $pnr_dir/macros.tcl

# TAPS
# Rows shorter than a tap pitch beside a macro are avoided by the placement above.
set tap_master [[find_master $tap_master_pattern] getName]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $pnr_dir/pins.tcl

# ROUTING LAYERS
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]

# M7 RESERVATION
# Every third M7 track is the chip's, so it gets an obstruction over the whole die.
set m7 [$tech findLayer $reserved_layer]
set half [expr {[$m7 getWidth] / 2}]
set index 0
set reserved 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % $reserved_every == $reserved_phase} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
  }
  incr index
}
puts "M7 $reserved of $index tracks reserved"

write_db $build_dir/1_floorplan.odb
