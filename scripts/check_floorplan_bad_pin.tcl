# Moves ld0_valid from the west edge to the east edge, for the check's own test.
set target $::env(SELFTEST_DATABASE)
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm ld0_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
write_db $target
puts "moved ld0_valid to the east edge in $target"
