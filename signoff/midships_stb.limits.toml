kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0                # static drop per rail

[routing]
top_layer = "M7"                 # signals on M1 to M7
top_supply_layer = "M9"          # power on M8 and M9

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram7_64x28 = 1.5 }

[timing]
max_delay_ns = 1.25              # reset pins into their synchronizers

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "lw_*"
modes = ["func"]
input_ns = [0.0, 0.500]          # lw_ready
output_ns = [0.0, 0.625]         # line write
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]          # of the 2.5 ns cfg_clk period
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]          # load, store and region ports
output_ns = [0.0, 0.560]         # load responses, inversion report, status
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_mem_ops_per_100_cycles"    # loads and stores accepted, sustained workload
min = 300

[[goal]]
figure = "bench_max_load_latency_cycles"   # load request to data or replay
max = 5

[[goal]]
figure = "bench_max_inversion_latency_cycles"   # store address to inversion flag
max = 4

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"                     # 115.236 x 184.140 um at 48% starting utilization
min = 21200
max = 21240

[[goal]]
figure = "die_aspect_ratio"                 # long edges west and east
value = "die_height_um / die_width_um"
min = 1.58
max = 1.62
