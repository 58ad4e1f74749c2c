lassign $argv out_dir threads
if {$threads eq ""} { set threads 4 }
set platform $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [file normalize [info script]]]

# KIT FILES
# The same Liberty sets that the flow and the sign-off command read, in every flavour and corner.
set flavours {L R SL SRAM}
set lef_files {}
foreach flavour $flavours {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set lib_files {}
foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    foreach vt {LVT RVT SLVT SRAM} {
        foreach corner {SS TT FF} {
            lappend lib_files $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$release
        }
    }
}
foreach path [concat $lef_files $lib_files] {
    if {![file readable $path]} { error "kit file missing: $path" }
}

# CELL NAMES
# A name is FAMILY x DRIVE VARIANT _ASAP7_75t_ FLAVOUR. The drive reads as a decimal number once p is taken
# as the point (xp33 0.33, xp5 0.5, xp67 0.67, x1, x1p5 1.5, x2p67 2.67), and that order decides the weakest.
# A trailing letter variant (BUFx4f, BUFx12f, ICGx4DC, DECAPx2b) is the same function at another layout, so it
# joins its base family and competes on drive alone.
set families [dict create]
foreach path $lef_files {
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {![regexp {^MACRO\s+(\S+)_ASAP7_75t_\S+$} $line -> base]} continue
        if {![regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)$} $base -> family drive variant]} {
            set family $base
            set drive ""
        }
        if {[dict exists $families $family $base]} continue
        set strength [expr {$drive eq "" ? 0.0 : double([string map {p .} [regsub {^p} $drive 0p]])}]
        dict set families $family $base $strength
    }
    close $channel
}

# BANNED BY NAME
# Tap, fill, decap and tie cells are no logic families, so their smallest size stays.
set physical {TAPCELL TAPCELL_WITH_FILLER FILLER DECAP TIEHI TIELO}
set banned_bases [dict create]
set family_table {}
foreach family [lsort [dict keys $families]] {
    set members [dict get $families $family]
    set strengths [lsort -unique -real [dict values $members]]
    set weakest ""
    if {$family ni $physical && [llength $strengths] > 1} {
        set lowest [lindex $strengths 0]
        dict for {base strength} $members {
            if {$strength == $lowest} {
                lappend weakest $base
                dict set banned_bases $base weakest_drive
            }
        }
    }
    if {[regexp {^(AO|AOI|OA|OAI)([0-9]+)$} $family -> kind groups] && [regexp {[3-9]} $groups]} {
        dict for {base strength} $members { dict set banned_bases $base three_input_group }
    }
    set ordered [lsort -real -stride 2 -index 1 $members]
    lappend family_table [list $family [dict keys $ordered] $weakest]
}

file mkdir $out_dir/lef $out_dir/lib $out_dir/work
set by_name $out_dir/work/banned_by_name.txt
set channel [open $by_name w]
dict for {base rule} $banned_bases {
    foreach flavour $flavours { puts $channel "${base}_ASAP7_75t_$flavour $rule" }
}
close $channel

# LIBERTY
# One filter process a file, at most THREADS at a time.
set removed [dict create]
set kept [dict create]
set failures {}
set queue $lib_files
set running 0

proc collect {channel source} {
    global removed kept failures running
    if {[gets $channel line] >= 0} {
        switch -- [lindex $line 0] {
            removed { dict set removed [lindex $line 1] [lindex $line 2] }
            kept { dict set kept [lindex $line 1] [lindex $line 2] }
            default { lappend failures "$source: unexpected line: $line" }
        }
        return
    }
    if {![eof $channel]} return
    fconfigure $channel -blocking 1
    if {[catch {close $channel} message]} { lappend failures "$source: $message" }
    incr running -1
}

while {[llength $queue] || $running} {
    while {[llength $queue] && $running < $threads} {
        set queue [lassign $queue source]
        set target $out_dir/lib/[file tail $source]
        set channel [open |[list [info nameofexecutable] $here/filter_liberty.tcl $source $target $by_name 2>@1] r]
        fconfigure $channel -blocking 0
        fileevent $channel readable [list collect $channel $source]
        incr running
    }
    vwait running
}
if {[llength $failures]} {
    puts stderr [join $failures \n]
    error "Liberty filter failed on [llength $failures] file(s)"
}

# SAME CELLS IN EVERY CORNER
foreach name [dict keys $removed] {
    if {[dict exists $kept $name]} { error "$name is removed in one corner and kept in another" }
}

# LEF
set lef_removed 0
set lef_kept {}
foreach source $lef_files {
    set input [open $source r]
    set output [open $out_dir/lef/[file tail $source].partial w]
    set skipping ""
    while {[gets $input line] >= 0} {
        if {$skipping eq "" && [regexp {^MACRO\s+(\S+)} $line -> name]} {
            if {[dict exists $removed $name] || [dict exists $banned_bases [regsub {_ASAP7_75t_\S+$} $name ""]]} {
                set skipping $name
                incr lef_removed
                continue
            }
            lappend lef_kept $name
        }
        if {$skipping eq ""} {
            puts $output $line
        } elseif {[string trim $line] eq "END $skipping"} {
            set skipping ""
        }
    }
    close $input
    close $output
    if {$skipping ne ""} { error "$source: MACRO $skipping has no END" }
    file rename -force $out_dir/lef/[file tail $source].partial $out_dir/lef/[file tail $source]
}

# CROSS-CHECK
# Every logic cell left in the LEF must be left in the Liberty, and the reverse.
set problems {}
foreach name $lef_kept {
    set base [regsub {_ASAP7_75t_\S+$} $name ""]
    set family $base
    regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)$} $base -> family
    if {$family in $physical} continue
    if {![dict exists $kept $name]} { lappend problems "$name is in the restricted LEF but not in its Liberty" }
}
foreach name [dict keys $kept] {
    if {$name ni $lef_kept} { lappend problems "$name is in the restricted Liberty but not in its LEF" }
}
if {[llength $problems]} {
    puts stderr [join $problems \n]
    error "restricted LEF and Liberty disagree"
}

# REPORT
set report [open $out_dir/report.txt w]
set lines {}
lappend lines "Families, drives from weakest to strongest, and the drive removed"
lappend lines [format "%-20s %-58s %s" family drives removed]
foreach row $family_table {
    lassign $row family drives weakest
    set shown [lmap base $drives { expr {$base eq $family ? "(none)" : [string range $base [string length $family] end]} }]
    set note [expr {$weakest eq "" ? "-" : [join $weakest " "]}]
    if {[regexp {^(AO|AOI|OA|OAI)([0-9]+)$} $family -> kind groups] && [regexp {[3-9]} $groups]} {
        set note "all (three-input group)"
    } elseif {$family in $physical} {
        set note "- (physical or tie)"
    }
    lappend lines [format "%-20s %-58s %s" $family [join $shown " "] $note]
}
set by_rule [dict create]
dict for {name rule} $removed {
    dict lappend by_rule $rule [regsub {_ASAP7_75t_} $name " "]
}
foreach rule {weakest_drive three_input_group slvt_sequential} {
    set names [expr {[dict exists $by_rule $rule] ? [dict get $by_rule $rule] : {}}]
    set bases [lsort -unique [lmap entry $names { lindex $entry 0 }]]
    lappend lines "" "Rule $rule: [llength $bases] cell(s), [llength $names] Liberty cell entries over flavours"
    lappend lines "  [join $bases { }]"
}
lappend lines "" "Liberty files written: [llength $lib_files], LEF files written: [llength $lef_files]"
lappend lines "Liberty cells kept: [dict size $kept], removed: [dict size $removed], LEF macros removed: $lef_removed"
puts $report [join $lines \n]
close $report
puts [join $lines \n]

set channel [open $out_dir/allowed.txt w]
foreach name [lsort $lef_kept] { puts $channel $name }
close $channel

set banned [dict create]
dict for {base rule} $banned_bases {
    foreach flavour $flavours { dict set banned ${base}_ASAP7_75t_$flavour $rule }
}
set banned [dict merge $banned $removed]
set channel [open $out_dir/banned.txt w]
foreach name [lsort [dict keys $banned]] { puts $channel "$name [dict get $banned $name]" }
close $channel
