yosys -import

set top midships_stb
set out_dir $::env(SYNTH_DIR)
set kit_dir $::env(KIT_DIR)
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set started [clock seconds]

proc stage {name} {
    global started
    yosys log "SYNTH STAGE $name at [expr {[clock seconds] - $started}] s"
}

# LIBRARIES
# Slow corner of the restricted copy. Flops and the clock gate come from LVT, logic from every flavour listed.
set corner SS
set logic_libs {}
foreach flavour $::env(SYNTH_FLAVOURS) {
    foreach part {AO INVBUF OA SIMPLE} {
        lappend logic_libs {*}[glob $kit_dir/lib/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_*]
    }
}
set flop_lib [glob $kit_dir/lib/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib]
set macro_libs [list $kit_lib_dir/fakeregfile_128x64.lib $kit_lib_dir/fakeram7_64x28.lib]

foreach lib [concat $logic_libs $flop_lib $macro_libs] { read_liberty -lib $lib }

# RTL
# The synthesis view of clock_gate replaces the behavioural latch of the RTL.
set files {}
if {[file exists rtl/files.f]} {
    set channel [open rtl/files.f r]
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {//.*$|#.*$} $line ""]]
        if {$line ne ""} { lappend files $line }
    }
    close $channel
} else {
    set files [lsort [glob rtl/*.sv]]
    set package [lsearch -all -inline $files *_pkg.sv]
    set files [concat $package [lsearch -all -inline -not $files *_pkg.sv]]
}
set files [lmap path $files { expr {$path eq "rtl/clock_gate.sv" ? "flow/synth/clock_gate.sv" : $path} }]
if {"flow/synth/clock_gate.sv" ni $files} { lappend files flow/synth/clock_gate.sv }
foreach path $files {
    if {[string match rtl/models/* $path]} { error "$path is a simulation model and must not be synthesized" }
}
yosys log "RTL: $files"

stage read
read_slang --top $top -G SLOTS=$::env(SLOTS) {*}$files
hierarchy -check -top $top
chformal -remove
delete {t:$print}

# GENERIC SYNTHESIS
# No adder map and no ABC here: the delay-driven ABC pass below maps all logic at once.
stage generic
synth -top $top -flatten -noabc
opt -purge

# REGISTER NAMES
# Flops are named after the register bit they drive, so equivalence matches them by name.
stage names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
# Only D flip-flops with a scan twin on the restricted list (DFFHQN to SDFH, DFFLQN to SDFL). Latches are
# refused too, so an inferred latch stays unmapped and fails the check below.
stage flops
set flop_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG*}
dfflibmap -liberty $flop_lib {*}[concat {*}[lmap cell $flop_dont_use { list -dont_use $cell }]]
opt

# LOGIC
# ABC's classic mapper, delay first with area recovery under the target, then buffering and sizing. The
# default &nf script left 170 ps of negative slack on the rollback and record paths at the same area.
stage logic
setundef -zero
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_R"
puts $channel "set_load 3.0"
close $channel
set abc_steps [list strash dch "map -D $::env(SYNTH_ABC_DELAY) -B 0.9" topo "stime -c" "buffer -c" "upsize -c" "dnsize -c"]
set logic_dont_use {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_* CKINVDCx* TIEHIx1_* TIELOx1_*}
abc -script +[string map {" " ,} [join $abc_steps ";"]] -constr $constraints \
    {*}[concat {*}[lmap lib $logic_libs { list -liberty $lib }]] \
    {*}[concat {*}[lmap cell $logic_dont_use { list -dont_use $cell }]]
opt_clean -purge

# TIES AND BUFFERS
stage finish
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx3_ASAP7_75t_R A Y
opt_clean -purge
delete {t:$scopeinfo}
select -assert-none {t:$*}
check

write_verilog -noexpr -noattr -nohex -nodec $out_dir/$top.v

# REPORTS
stage report
set area_libs [concat {*}[lmap lib [concat $logic_libs $flop_lib $macro_libs] { list -liberty $lib }]]
tee -q -o $out_dir/cells.txt stat -top $top {*}$area_libs
tee -q -o $out_dir/cells.json stat -json -top $top {*}$area_libs
tee -q -o $out_dir/cells_standard.json stat -json -top $top {*}$area_libs {t:*_ASAP7_75t_*}
stage done
