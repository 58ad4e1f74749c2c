# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]

# cfg_clk comes from the SoC's divider on a pin of its own, so no path inside the block leads from core_clk to
# it and the timer cannot trace a generated clock. It is a clock of twice the period with the same origin, so its
# rising edges fall on core_clk rising edges and the two are timed together.
create_clock -name cfg_clk -period 2500 -waveform {0 1250} [get_ports cfg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The chip may deliver the two clock pins up to 20 ps apart, either way round (integration notes,
# Clocking). Paths between the two clocks carry that allowance on top of the 10 ps, so that hold
# repair and sign-off hold every crossing to it; setup between them carries it too.
set_clock_uncertainty -hold 30 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 30 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup 60 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 60 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# MODE
# Functional mode holds the scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Both macro types have only a typical view, so they carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# CORE_CLK: LOAD PORTS, STORE HALVES, REGION CONTROL
set west_inputs [get_ports -filter "direction == input" {ld0_* ld1_* st_addr_* st_data_* rg_*}]
set west_outputs [get_ports -filter "direction == output" {ld0_* ld1_* st_addr_* st_data_* st_free_* rg_*}]
set_input_delay {*}$core_outside -max 500 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 560 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# CORE_CLK: INVERSION REPORT
set_output_delay {*}$core_outside -max 560 [get_ports inv_*]
set_output_delay {*}$core_outside -min 0 [get_ports inv_*]

# CORE_CLK: LINE WRITE
set_input_delay {*}$core_outside -max 500 [get_ports lw_ready]
set_input_delay {*}$core_outside -min 0 [get_ports lw_ready]
set_output_delay {*}$core_outside -max 625 [get_ports -filter "direction == output" lw_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" lw_*]

# CORE_CLK: SCAN
set_input_delay {*}$core_outside -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 560 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# CFG_CLK: AXI4-LITE SLAVE
set_input_delay {*}$cfg_outside -max 1000 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$cfg_outside -max 1000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# RESETS
# Each reset pin is asynchronous and is sampled only by the first stage of its two-flop synchronizer. The path from
# the pin to that stage is bounded to one core_clk period, without clock latency, in place of a setup check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_reset.stage\[0\]_reg/D}]
# An asynchronous arrival has no hold requirement at the first synchronizer stage.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_core_reset.stage\[0\]_reg/D}]

# cfg_rst_n gets the same bound as core_rst_n, in place of a setup check against cfg_clk.
set_max_delay 1250 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_pins {u_cfg_reset.stage\[0\]_reg/D}]
# An asynchronous arrival has no hold requirement at the first synchronizer stage.
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_pins {u_cfg_reset.stage\[0\]_reg/D}]
