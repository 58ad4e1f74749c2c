set kit_dir [lindex $argv 0]
set designs [lrange $argv 1 end]
set slvt_limit 25.0
set macro_patterns {fakeregfile_* fakeram*}
set physical_patterns {TAPCELL* FILLER* DECAP*}

if {![llength $designs]} { error "no design to check" }
foreach path [list $kit_dir/allowed.txt $kit_dir/banned.txt {*}$designs] {
    if {![file readable $path]} { error "cannot read $path" }
}

set allowed [dict create]
set channel [open $kit_dir/allowed.txt r]
while {[gets $channel line] >= 0} { if {[string trim $line] ne ""} { dict set allowed [string trim $line] 1 } }
close $channel
set banned [dict create]
set channel [open $kit_dir/banned.txt r]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 2} { dict set banned {*}$line }
}
close $channel
if {![dict size $allowed] || ![dict size $banned]} { error "empty restricted list in $kit_dir" }

proc matches_any {patterns name} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# MASTER LISTS
proc verilog_masters {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    regsub -all {\mendmodule\M} $text ";" text
    set defined {}
    foreach {match name} [regexp -all -inline {\mmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $text] { lappend defined $name }
    set masters {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set keyword [lindex [split $statement " \t\n("] 0]
        if {$keyword in {module input output inout wire reg assign supply0 supply1 tri wand wor parameter localparam}} continue
        if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $statement -> master]} {
            error "$path: statement not understood: [string range $statement 0 120]"
        }
        if {$master ni $defined} { lappend masters $master }
    }
    return $masters
}

proc def_masters {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {![regexp {\nCOMPONENTS\s+([0-9]+)\s*;(.*?)\nEND COMPONENTS} $text -> count section]} {
        error "$path: no COMPONENTS section"
    }
    set masters {}
    foreach component [lrange [split $section ";"] 0 end-1] {
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $component -> name master]} {
            error "$path: component not understood: [string trim $component]"
        }
        lappend masters $master
    }
    if {[llength $masters] != $count} { error "$path: COMPONENTS says $count, found [llength $masters]" }
    return $masters
}

proc odb_masters {path} {
    set script [file tempfile dump_path /tmp/check_kit.tcl]
    puts $script "read_db {$path}"
    puts $script {foreach inst [[ord::get_db_block] getInsts] { puts "MASTER [[$inst getMaster] getName]" }}
    puts $script "exit"
    close $script
    set output [exec openroad -no_init -no_splash -exit $dump_path 2>@1]
    file delete $dump_path
    set masters {}
    foreach line [split $output \n] {
        if {[regexp {^MASTER (\S+)$} $line -> master]} { lappend masters $master }
    }
    if {![llength $masters]} { error "$path: openroad listed no instances" }
    return $masters
}

# AUDIT
set failed 0
foreach design $designs {
    switch -glob -- $design {
        *.v { set masters [verilog_masters $design] }
        *.def { set masters [def_masters $design] }
        *.odb { set masters [odb_masters $design] }
        default { error "$design: expected .v, .def or .odb" }
    }
    set counts [dict create]
    foreach master $masters { dict incr counts $master }

    set total 0
    set logic 0
    set slvt 0
    set macros 0
    set problems {}
    dict for {master count} $counts {
        if {[matches_any $macro_patterns $master]} {
            incr macros $count
            continue
        }
        incr total $count
        if {![matches_any $physical_patterns $master]} {
            incr logic $count
            if {[string match *_ASAP7_75t_SL $master]} { incr slvt $count }
        }
        if {[dict exists $banned $master]} {
            lappend problems [format "  banned  %-32s %6d  (%s)" $master $count [dict get $banned $master]]
        } elseif {![dict exists $allowed $master]} {
            lappend problems [format "  unknown %-32s %6d  (not on the restricted list)" $master $count]
        }
    }
    set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]

    puts "$design"
    puts "  instances $total standard cells, $macros macros"
    puts [format "  SLVT %d of %d logic instances (%.1f%%, limit %.0f%%)" $slvt $logic $share $slvt_limit]
    if {[llength $problems]} {
        puts "  cells off the restricted list:"
        puts [join [lsort $problems] \n]
        set failed 1
    }
    if {$share > $slvt_limit} {
        puts "  SLVT share over the limit"
        set failed 1
    }
    if {!$logic} {
        puts "  no logic instance found"
        set failed 1
    }
}

if {$failed} {
    puts "CHECK KIT FAIL"
    exit 1
}
puts "CHECK KIT PASS"
