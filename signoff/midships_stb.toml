include = "signoff/midships_stb.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/synth/midships_stb.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# BENCHES
# The twelve runs of the testbench are in design.json. This bench checks a store address against a
# record in each cycle after its load, from u+0 to u+5, on both ports (interface specification,
# Records and inversions).
[[extra_bench]]
top = "record_known_tb"
files = ["tests/record_known_tb.sv"]
plusargs = ["+test=record_known"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# CLOCKS AND CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en is low in functional mode"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the cfg_clk tree to the core_clk tree"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always low"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "CTRL keeps only bits 0, 1 and 8 of a write, so the other data bits and the strobes of bytes 2 and 3 are not read"

[[allow]]
what = "unread_input"
names = ["st_data_seq[7]"]
reason = "a data half finds its slot by the index bits [6:0]; within the 96 numbers that the core may send, the wrap bit adds nothing"
