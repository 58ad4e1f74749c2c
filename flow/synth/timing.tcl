set synth_dir $::env(SYNTH_DIR)
set kit_dir $::env(KIT_DIR)
set mode $::env(MODE)
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES, SLOW CORNER
foreach lib [lsort [glob $kit_dir/lib/asap7sc7p5t_*_SS_nldm_*]] {
    if {![string match *_SRAM_* $lib]} { read_liberty $lib }
}
read_liberty $kit_lib_dir/fakeregfile_128x64.lib
read_liberty $kit_lib_dir/fakeram7_64x28.lib

read_verilog $synth_dir/midships_stb.v
link_design midships_stb
read_sdc flow/constraints/$mode.sdc

# REPORTS
puts "MODE $mode, corner SS, ideal clocks, no wires"
check_setup -verbose
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
