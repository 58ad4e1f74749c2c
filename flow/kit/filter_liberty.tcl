lassign $argv source target banned_list

proc open_liberty {path mode} {
    set channel [open $path $mode]
    fconfigure $channel -translation binary -buffersize 1048576
    if {[string match *.gz $path]} {
        zlib push [expr {$mode eq "rb" ? "gunzip" : "gzip"}] $channel
    }
    return $channel
}

# BANNED NAMES
# Rules by name were decided from the cell LEFs. The SLVT sequential rule needs the cell body, so it is applied here.
set banned [dict create]
set list_channel [open $banned_list r]
while {[gets $list_channel line] >= 0} {
    if {[regexp {^(\S+)\s+(\S+)} $line -> name rule]} {
        dict set banned $name $rule
    }
}
close $list_channel

set input [open_liberty $source rb]
set output [open_liberty $target.partial wb]

# COPY
# Top-level cell groups are buffered whole and written or dropped at their closing brace.
set depth 0
set cell ""
set body {}
set line_number 0
while {[gets $input line] >= 0} {
    incr line_number
    set opens 0
    set closes 0
    if {[string first "\{" $line] >= 0} { set opens [regexp -all {\{} $line] }
    if {[string first "\}" $line] >= 0} { set closes [regexp -all {\}} $line] }

    if {$cell eq "" && $depth == 1 && $opens > 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            set body {}
        }
    }
    incr depth [expr {$opens - $closes}]
    if {$depth < 0} { error "$source:$line_number: unbalanced braces" }

    if {$cell eq ""} {
        puts $output $line
        continue
    }
    lappend body $line
    if {$depth > 1} continue

    set text [join $body \n]
    set flavour [lindex [split $cell _] end]
    set sequential [regexp {(?:\m(?:ff|ff_bank|latch|latch_bank|statetable)\s*\()|clock_gating_integrated_cell} $text]
    if {[dict exists $banned $cell]} {
        puts "removed $cell [dict get $banned $cell]"
    } elseif {$flavour eq "SL" && $sequential} {
        puts "removed $cell slvt_sequential"
    } else {
        puts $output $text
        puts "kept $cell [expr {$sequential ? "sequential" : "logic"}]"
    }
    set cell ""
    set body {}
}
close $input
close $output

if {$depth != 0 || $cell ne ""} {
    file delete $target.partial
    error "$source: ends inside a group (depth $depth)"
}
file rename -force $target.partial $target
