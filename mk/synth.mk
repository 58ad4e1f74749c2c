# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_FLAVOURS ?= LVT RVT SLVT
SYNTH_ABC_DELAY ?= 1000
SYNTH_RTL = $(if $(wildcard rtl/files.f),rtl/files.f $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f),$(sort $(wildcard rtl/*.sv)))
SYNTH_SOURCES = flow/synth/synth.tcl flow/synth/clock_gate.sv $(SYNTH_RTL) \
	$(KIT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(KIT_PLATFORM)/lib/NLDM/fakeram7_64x28.lib
export SYNTH_DIR SYNTH_FLAVOURS SYNTH_ABC_DELAY KIT_DIR

# Redone when the RTL, the scripts, the settings or the kit's own stamp change.
.PHONY: synth
synth: kit
	@set -euo pipefail; \
	mkdir -p $(SYNTH_DIR); \
	{ sha1sum $(SYNTH_SOURCES) $(KIT_DIR)/kit.sha1; \
	  echo "SLOTS=$(SLOTS) SYNTH_FLAVOURS=$(SYNTH_FLAVOURS) SYNTH_ABC_DELAY=$(SYNTH_ABC_DELAY)"; } > $(SYNTH_DIR)/synth.inputs; \
	if cmp -s $(SYNTH_DIR)/synth.inputs $(SYNTH_DIR)/synth.sha1 && test -s $(SYNTH_DIR)/midships_stb.v; then \
		echo "synth: up to date ($(SYNTH_DIR))"; exit 0; \
	fi; \
	rm -f $(SYNTH_DIR)/synth.sha1 $(SYNTH_DIR)/midships_stb.v; \
	start=$$(date +%s); \
	yosys -c flow/synth/synth.tcl -l $(SYNTH_DIR)/synth.log > /dev/null || { grep -E "ERROR|rror:" $(SYNTH_DIR)/synth.log | head -20; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/runtime.txt; \
	tclsh flow/synth/summary.tcl $(SYNTH_DIR) | tee $(SYNTH_DIR)/summary.txt; \
	mv $(SYNTH_DIR)/synth.inputs $(SYNTH_DIR)/synth.sha1

# POST-SYNTHESIS TIMING
# A quick look at the slow corner with ideal clocks and no wires, in each mode.
.PHONY: synth-timing
synth-timing: synth
	@set -euo pipefail; \
	for mode in func shift; do \
		MODE=$$mode sta -no_splash -exit flow/synth/timing.tcl > $(SYNTH_DIR)/timing_$$mode.txt 2>&1 \
			|| { tail -20 $(SYNTH_DIR)/timing_$$mode.txt; exit 1; }; \
		grep -E "^(wns|tns|worst slack)" $(SYNTH_DIR)/timing_$$mode.txt | sed "s/^/$$mode: /"; \
	done
