source [file join [file dirname [info script]] settings.tcl]

# The islands picture: the spare cells highlighted over the macros and the
# bare rows, from one database (the final one by default). It is a report of
# the layout, not a stage, so no stage reads this script.
set image_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$build_dir/6_final.odb"}]
set image_out [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : "$build_dir/spares.png"}]
set image_resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.4}]

read_db $image_db

# VIEW
# Wires, fill and the other standard cells are hidden, so that only the
# macros, the rows and the islands show.
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Instances/StdCells/Combinational"
  "Instances/StdCells/Sequential" "Instances/StdCells/Buffers/Inverters/Timing opt."
  "Instances/StdCells/Buffers/Inverters/Netlist" "Instances/StdCells/Clock tree/Buffer/Inverter"
  "Instances/StdCells/Clock tree/Clock gate" "Instances/StdCells/Level shifter" "Instances/Physical/Fill cell"
  "Instances/Physical/Tie high/low" "Instances/Physical/Welltap" "Instances/Physical/Endcap"} {
  gui::set_display_controls $control visible false
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr count
  }
}
if {$count == 0} {
  puts "IMAGE no spare cells in $image_db"
  exit 1
}
select -type Inst -name spare_* -highlight 0
puts "IMAGE $count spare instances (cells and their ties) highlighted"

set die [[ord::get_db_block] getDieArea]
set um_per_dbu [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -area [list 0 0 [expr {[$die xMax] * $um_per_dbu}] [expr {[$die yMax] * $um_per_dbu}]] \
  -resolution $image_resolution $image_out
exit
