# SCAN AND RESET CHECKS
DFT_DIR := $(BUILD)/dft
DFT_THREADS := 3
SCAN_STITCH_INPUT ?= $(BUILD)/pnr/3_place_global.odb
SCAN_SHIFT_NETLIST ?= $(DFT_DIR)/midships_stb_scan.v
SCAN_CHAINS ?= $(DFT_DIR)/chains.txt
SCAN_SHIFT_CUT_CHAIN := 3
RESET_XPROP_NETLIST ?= $(BUILD)/synth/midships_stb.v

.PHONY: scan-stitch scan-shift scan-shift-selftest reset-xprop reset-xprop-selftest

# The placement flow sources flow/pnr/scan_stitch.tcl itself. This target
# stitches a copy of the globally placed database on its own.
scan-stitch: $(SCAN_STITCH_INPUT)
	@mkdir -p $(DFT_DIR)
	@DFT_DIR=$(abspath $(DFT_DIR)) SCAN_STITCH_ODB=$(abspath $(DFT_DIR))/3_place_scan.odb \
	  openroad -no_init -no_splash -threads $(DFT_THREADS) -db $(SCAN_STITCH_INPUT) -exit flow/pnr/scan_stitch.tcl \
	  > $(DFT_DIR)/scan_stitch.log 2>&1 || { tail -20 $(DFT_DIR)/scan_stitch.log; exit 1; }
	@grep '^SCAN ' $(DFT_DIR)/scan_stitch.log

scan-shift:
	@test -s $(SCAN_SHIFT_NETLIST) && test -s $(SCAN_CHAINS) \
	  || { echo "scan-shift: no $(SCAN_SHIFT_NETLIST) or $(SCAN_CHAINS), run make scan-stitch or make place"; exit 1; }
	tclsh scripts/scan_shift.tcl $(SCAN_SHIFT_NETLIST) $(SCAN_CHAINS) $(DFT_DIR)/shift

# A copy of the netlist with one chain cut in the middle must fail on that
# chain and pass on the seven others.
scan-shift-selftest:
	@test -s $(SCAN_SHIFT_NETLIST) && test -s $(SCAN_CHAINS) \
	  || { echo "scan-shift-selftest: no $(SCAN_SHIFT_NETLIST) or $(SCAN_CHAINS)"; exit 1; }
	@set -uo pipefail; \
	tclsh scripts/scan_shift.tcl $(SCAN_SHIFT_NETLIST) $(SCAN_CHAINS) $(DFT_DIR)/shift_selftest $(SCAN_SHIFT_CUT_CHAIN) \
	  > $(DFT_DIR)/shift_selftest.log 2>&1; \
	status=$$?; cat $(DFT_DIR)/shift_selftest.log; \
	test $$status -eq 1 || { echo "scan-shift-selftest: the cut chain was not caught"; exit 1; }; \
	grep -q "^chain $(SCAN_SHIFT_CUT_CHAIN) .*, FAIL$$" $(DFT_DIR)/shift_selftest.log \
	  || { echo "scan-shift-selftest: chain $(SCAN_SHIFT_CUT_CHAIN) did not fail"; exit 1; }; \
	test $$(grep -c "^chain [0-9] .*, PASS$$" $(DFT_DIR)/shift_selftest.log) -eq 7 \
	  || { echo "scan-shift-selftest: an intact chain failed too"; exit 1; }; \
	echo "scan-shift-selftest: chain $(SCAN_SHIFT_CUT_CHAIN) cut and caught"

reset-xprop: synth
	tclsh scripts/reset_xprop.tcl $(DFT_DIR)/xprop_rtl rtl
	tclsh scripts/reset_xprop.tcl $(DFT_DIR)/xprop_netlist netlist $(RESET_XPROP_NETLIST)

# The read channel of the AXI slave loses its reset in a copy of its RTL, so
# s_axi_rvalid must come out of reset unknown.
reset-xprop-selftest:
	@set -uo pipefail; \
	mkdir -p $(DFT_DIR)/xprop_bad; \
	sed '/READ CHANNEL/,$$ s/if (rst) begin/if (0) begin/' rtl/axi_regs.sv > $(DFT_DIR)/xprop_bad/axi_regs.sv; \
	! cmp -s rtl/axi_regs.sv $(DFT_DIR)/xprop_bad/axi_regs.sv \
	  || { echo "reset-xprop-selftest: no reset removed from the copy"; exit 1; }; \
	tclsh scripts/reset_xprop.tcl $(DFT_DIR)/xprop_selftest rtl $(DFT_DIR)/xprop_bad/axi_regs.sv \
	  > $(DFT_DIR)/xprop_selftest.log 2>&1; \
	status=$$?; cat $(DFT_DIR)/xprop_selftest.log; \
	test $$status -eq 1 && grep -q "s_axi_rvalid is x" $(DFT_DIR)/xprop_selftest.log \
	  || { echo "reset-xprop-selftest: the missing reset was not caught"; exit 1; }; \
	echo "reset-xprop-selftest: the missing reset was caught"
