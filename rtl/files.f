rtl/stb_pkg.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/regfile_ram.sv
rtl/recovery_ram.sv
rtl/slot_array.sv
rtl/store_write.sv
rtl/load_pipe.sv
rtl/record_array.sv
rtl/store_check.sv
rtl/commit.sv
rtl/region_ctrl.sv
rtl/event_counters.sv
rtl/axi_regs.sv
rtl/midships_stb.sv
