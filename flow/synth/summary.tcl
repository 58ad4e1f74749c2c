lassign $argv synth_dir

proc read_stat {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {![regexp {"area":\s*([0-9.eE+-]+)} $text -> area]} { error "$path: no area" }
    if {![regexp {"num_cells_by_type":\s*\{([^\}]*)\}} $text -> body]} { error "$path: no cell table" }
    set counts [dict create]
    foreach {match cell count} [regexp -all -inline {"([^"]+)":\s*([0-9]+)} $body] { dict set counts $cell $count }
    return [list $area $counts]
}

lassign [read_stat $synth_dir/cells.json] total_area counts
lassign [read_stat $synth_dir/cells_standard.json] cell_area
if {![dict size $counts]} { error "$synth_dir/cells.json: no cells" }

set groups {all 0 buffers 0 ties 0 flops 0 gates 0 macros 0 LVT 0 RVT 0 SLVT 0 other 0}
dict for {cell count} $counts {
    if {[string match fake* $cell]} {
        dict incr groups macros $count
        continue
    }
    if {![string match *_ASAP7_75t_* $cell]} {
        dict incr groups other $count
        continue
    }
    dict incr groups all $count
    switch -glob -- $cell {
        BUF* - HB* { dict incr groups buffers $count }
        TIE* { dict incr groups ties $count }
        DFF* - SDF* { dict incr groups flops $count }
        ICG* { dict incr groups gates $count }
    }
    switch -glob -- $cell {
        *_ASAP7_75t_L { dict incr groups LVT $count }
        *_ASAP7_75t_R { dict incr groups RVT $count }
        *_ASAP7_75t_SL { dict incr groups SLVT $count }
    }
}
if {[dict get $groups other]} { error "[dict get $groups other] cells are neither kit cells nor macros" }
set all [dict get $groups all]
set without [expr {$all - [dict get $groups buffers] - [dict get $groups ties]}]

puts [format "%-40s %10d" "cells" $all]
puts [format "%-40s %10d" "cells without buffers and ties" $without]
puts [format "%-40s %10d" "flip-flops" [dict get $groups flops]]
puts [format "%-40s %10d" "clock gates" [dict get $groups gates]]
puts [format "%-40s %10d" "buffers" [dict get $groups buffers]]
puts [format "%-40s %10d" "macros" [dict get $groups macros]]
puts [format "%-40s %10.1f" "standard-cell area (um2)" $cell_area]
puts [format "%-40s %10.1f" "macro area (um2)" [expr {$total_area - $cell_area}]]
foreach flavour {LVT RVT SLVT} {
    set share [expr {$all ? 100.0 * [dict get $groups $flavour] / $all : 0.0}]
    puts [format "%-40s %10d %5.1f%%" "$flavour cells" [dict get $groups $flavour] $share]
}
