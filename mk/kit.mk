# RESTRICTED KIT
KIT_DIR := $(BUILD)/kit
KIT_THREADS := 4
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_SOURCES = flow/kit/restrict_kit.tcl flow/kit/filter_liberty.tcl \
	$(sort $(wildcard $(KIT_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
	$(sort $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*))
CHECK_KIT_DESIGN ?= $(BUILD)/synth/midships_stb.v

# RESTRICTED VIEWS FOR THE FLOW
KIT_VTS := LVT RVT SLVT
KIT_LEFS = $(foreach flavour,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
kit_libs = $(foreach vt,$(KIT_VTS),$(addprefix $(KIT_DIR)/lib/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
KIT_SLOW_LIBS = $(call kit_libs,SS)
KIT_TYPICAL_LIBS = $(call kit_libs,TT)
KIT_FAST_LIBS = $(call kit_libs,FF)

# The stamp holds the hashes of every input, so the kit is rebuilt when a script or a kit file changes, not
# when a date moves.
.PHONY: kit
kit:
	@set -euo pipefail; \
	test -n "$(FLOW_HOME)" || { echo "kit: FLOW_HOME is not set"; exit 1; }; \
	mkdir -p $(KIT_DIR); \
	sha1sum $(KIT_SOURCES) > $(KIT_DIR)/kit.inputs; \
	if cmp -s $(KIT_DIR)/kit.inputs $(KIT_DIR)/kit.sha1 && test -s $(KIT_DIR)/allowed.txt; then \
		echo "kit: up to date ($(KIT_DIR))"; exit 0; \
	fi; \
	rm -f $(KIT_DIR)/kit.sha1; \
	tclsh flow/kit/restrict_kit.tcl $(KIT_DIR) $(KIT_THREADS) > $(KIT_DIR)/kit.log 2>&1 || { tail -20 $(KIT_DIR)/kit.log; exit 1; }; \
	mv $(KIT_DIR)/kit.inputs $(KIT_DIR)/kit.sha1; \
	cat $(KIT_DIR)/report.txt

# CELL AUDIT
.PHONY: check-kit
check-kit: kit
	tclsh flow/kit/check_kit.tcl $(KIT_DIR) $(CHECK_KIT_DESIGN)

# The audit must fail on a banned cell and on too much SLVT, and pass a clean netlist.
.PHONY: check-kit-selftest
check-kit-selftest: kit
	@set -uo pipefail; \
	tclsh flow/kit/check_kit.tcl $(KIT_DIR) tests/cases/kit_banned_cell.v > $(KIT_DIR)/selftest_banned.log 2>&1; \
	status=$$?; cat $(KIT_DIR)/selftest_banned.log; \
	test $$status -eq 1 && grep -q "banned  NAND2xp33_ASAP7_75t_R" $(KIT_DIR)/selftest_banned.log \
		|| { echo "check-kit-selftest: banned cell not caught"; exit 1; }; \
	tclsh flow/kit/check_kit.tcl $(KIT_DIR) tests/cases/kit_slvt_share.v > $(KIT_DIR)/selftest_slvt.log 2>&1; \
	status=$$?; cat $(KIT_DIR)/selftest_slvt.log; \
	test $$status -eq 1 && grep -q "SLVT share over the limit" $(KIT_DIR)/selftest_slvt.log \
		|| { echo "check-kit-selftest: SLVT share not caught"; exit 1; }; \
	tclsh flow/kit/check_kit.tcl $(KIT_DIR) tests/cases/kit_clean.v \
		|| { echo "check-kit-selftest: clean netlist refused"; exit 1; }; \
	echo "check-kit-selftest: 3 passed, 0 failed"
