PNR_DIR := $(BUILD)/pnr
PNR_FLOW := flow/pnr
PNR_NETLIST ?= $(BUILD)/synth/midships_stb.v
PNR_SDC ?= flow/constraints/func.sdc
KIT_DIR ?= $(BUILD)/kit
OPENROAD ?= openroad
CHECK_ODB ?= $(PNR_DIR)/3_place_global.odb
PNR_UPSTREAM ?= synth

PNR_ENV = PNR_BUILD=$(abspath $(PNR_DIR)) KIT_DIR=$(abspath $(KIT_DIR)) PNR_NETLIST=$(abspath $(PNR_NETLIST)) \
  PNR_SDC=$(abspath $(PNR_SDC)) THREADS=$(THREADS)

PNR_COMMON := $(PNR_FLOW)/settings.tcl $(PNR_FLOW)/setup.tcl $(PNR_FLOW)/outline.tcl
PNR_KIT_LEF = $(sort $(shell find $(KIT_DIR) -name '*.lef' 2>/dev/null))
PNR_KIT_LIB = $(sort $(shell find $(KIT_DIR) -name '*.lib*' 2>/dev/null))

# Inputs of each stage, hashed by content. The hash file is rewritten only
# when the hash changes, so make restarts from the first stage whose inputs
# changed, whatever the dates.
PNR_FLOORPLAN_IN = $(PNR_COMMON) $(PNR_FLOW)/floorplan.tcl $(PNR_FLOW)/scan_swap.tcl $(PNR_FLOW)/grid_plan.tcl \
  $(PNR_FLOW)/macros.tcl $(PNR_FLOW)/pins.tcl $(PNR_NETLIST) $(PNR_KIT_LEF)
PNR_PDN_IN = $(PNR_COMMON) $(PNR_FLOW)/pdn.tcl $(PNR_FLOW)/grid_plan.tcl $(PNR_DIR)/1_floorplan.hash
PNR_GLOBAL_IN = $(PNR_COMMON) $(PNR_FLOW)/place_global.tcl $(PNR_SDC) $(PNR_KIT_LIB) $(PNR_DIR)/2_pdn.hash
PNR_SPARES_IN = $(PNR_COMMON) $(PNR_FLOW)/spares.tcl $(PNR_DIR)/3_place_global.hash
PNR_PLACE_IN = $(PNR_COMMON) $(PNR_FLOW)/place.tcl $(PNR_FLOW)/scan_stitch.tcl $(PNR_FLOW)/ties.tcl $(PNR_FLOW)/image.tcl \
  $(PNR_SDC) $(PNR_DIR)/3_spares.hash

define pnr_hash
	@mkdir -p $(PNR_DIR)
	@sha1sum $(1) | sed 's| .*/| |' | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage runs its script in the build folder and keeps the log and the time.
define pnr_run
	@echo "pnr: $(1)"
	@start=$$(date +%s); \
	if ! (cd $(PNR_DIR) && $(PNR_ENV) $(OPENROAD) -no_init -exit $(abspath $(PNR_FLOW)/$(1).tcl)) > $(PNR_DIR)/$(2).log 2>&1; then \
	  tail -30 $(PNR_DIR)/$(2).log; echo "pnr: $(1) failed, see $(PNR_DIR)/$(2).log"; exit 1; fi; \
	grep -E '^(OUTLINE|SCAN|SPARES|TIES|MACRO|CHANNEL|PINS|M7|GRID|PLACE|STITCH|TIMING|CHECK|CELLS|PORTS) ' $(PNR_DIR)/$(2).log || true; \
	if grep -E 'WARNING STA-[0-9]+.*not found' $(PNR_DIR)/$(2).log; then \
	  echo "pnr: $(1) read a constraint that matches nothing"; exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(PNR_DIR)/times.txt
endef

.PHONY: outline floorplan pdn place-global spares place check-floorplan check-floorplan-selftest FORCE

# The outline is frozen at RTL freeze, so it is rewritten only on request.
outline: | $(PNR_UPSTREAM)
	@mkdir -p $(PNR_DIR)
	$(call pnr_run,size_outline,0_outline)

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place-global: $(PNR_DIR)/3_place_global.odb
spares: $(PNR_DIR)/3_spares.odb
place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.png

$(PNR_DIR)/1_floorplan.hash: FORCE | $(PNR_UPSTREAM)
	$(call pnr_hash,$(PNR_FLOORPLAN_IN))

$(PNR_DIR)/2_pdn.hash: $(PNR_DIR)/1_floorplan.hash FORCE
	$(call pnr_hash,$(PNR_PDN_IN))

$(PNR_DIR)/3_place_global.hash: $(PNR_DIR)/2_pdn.hash FORCE
	$(call pnr_hash,$(PNR_GLOBAL_IN))

$(PNR_DIR)/3_spares.hash: $(PNR_DIR)/3_place_global.hash FORCE
	$(call pnr_hash,$(PNR_SPARES_IN))

$(PNR_DIR)/3_place.hash: $(PNR_DIR)/3_spares.hash FORCE
	$(call pnr_hash,$(PNR_PLACE_IN))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.hash
	$(call pnr_run,floorplan,1_floorplan)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.hash | $(PNR_DIR)/1_floorplan.odb
	$(call pnr_run,pdn,2_pdn)

$(PNR_DIR)/3_place_global.odb: $(PNR_DIR)/3_place_global.hash | $(PNR_DIR)/2_pdn.odb
	$(call pnr_run,place_global,3_place_global)

$(PNR_DIR)/3_spares.odb: $(PNR_DIR)/3_spares.hash | $(PNR_DIR)/3_place_global.odb
	$(call pnr_run,spares,3_spares)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.hash | $(PNR_DIR)/3_spares.odb
	$(call pnr_run,place,3_place)

# The picture needs an X display with 24-bit colour, which Xvfb gives.
$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place.hash | $(PNR_DIR)/3_place.odb
	@command -v xvfb-run > /dev/null || { echo "pnr: the picture needs xvfb-run (apt-get install xvfb xauth)"; exit 1; }
	@rm -f $@
	@cd $(PNR_DIR) && $(PNR_ENV) xvfb-run -a -s "-screen 0 1600x1200x24" \
	  $(OPENROAD) -no_init -gui $(abspath $(PNR_FLOW)/image.tcl) > 3_place_image.log 2>&1
	@test -s $@ || { tail -5 $(PNR_DIR)/3_place_image.log; echo "pnr: no picture"; exit 1; }
	@echo "pnr: picture in $@"

# CHECKS
check-floorplan: $(CHECK_ODB)
	cd $(PNR_DIR) && $(PNR_ENV) CHECK_DATABASE=$(abspath $(CHECK_ODB)) \
	  $(OPENROAD) -no_init -exit $(abspath scripts/check_floorplan.tcl)

# A database with one pin moved off its edge must fail the check, on that item.
check-floorplan-selftest: $(CHECK_ODB)
	@cd $(PNR_DIR) && $(PNR_ENV) CHECK_DATABASE=$(abspath $(CHECK_ODB)) SELFTEST_DATABASE=selftest_bad_pin.odb \
	  $(OPENROAD) -no_init -exit $(abspath scripts/check_floorplan_bad_pin.tcl) > selftest_bad_pin.log 2>&1 \
	  || { tail -5 $(PNR_DIR)/selftest_bad_pin.log; echo "check-floorplan-selftest: cannot write the bad database"; exit 1; }
	@if (cd $(PNR_DIR) && $(PNR_ENV) CHECK_DATABASE=$(abspath $(PNR_DIR))/selftest_bad_pin.odb \
	  $(OPENROAD) -no_init -exit $(abspath scripts/check_floorplan.tcl)) > $(PNR_DIR)/selftest_check.log 2>&1; then \
	  cat $(PNR_DIR)/selftest_check.log; echo "check-floorplan-selftest: the check passed a bad database"; exit 1; fi
	@grep -E '^FAIL pins: ld0_valid' $(PNR_DIR)/selftest_check.log || \
	  { cat $(PNR_DIR)/selftest_check.log; echo "check-floorplan-selftest: failed for another reason"; exit 1; }
	@echo "check-floorplan-selftest: the moved pin was caught"

# LAYOUT PICTURES
# The README's pictures, from the latest stage that exists: the layout at
# 0.3 um a pixel and the spare-cell islands at 0.4.
LAYOUT_DB = $(lastword $(wildcard $(PNR_DIR)/3_place.odb $(PNR_DIR)/6_final.odb))

define picture
	@test -n "$(LAYOUT_DB)" || { echo "$(1): no placed or routed database"; exit 1; }
	@command -v xvfb-run > /dev/null || { echo "$(1): needs xvfb-run (apt-get install xvfb xauth)"; exit 1; }
	cd $(PNR_DIR) && $(PNR_ENV) IMAGE_DB=$(abspath $(LAYOUT_DB)) IMAGE_OUT=$(abspath $(2)) IMAGE_RESOLUTION=$(4) \
	  xvfb-run -a -s "-screen 0 1600x1200x24" $(OPENROAD) -no_init -gui $(abspath $(PNR_FLOW)/$(3)) > $(1).log 2>&1
	@test -s $(2) || { tail -5 $(PNR_DIR)/$(1).log; exit 1; }
endef

.PHONY: layout-picture spares-picture
layout-picture:
	$(call picture,layout-picture,doc/layout.png,image.tcl,0.3)

spares-picture:
	$(call picture,spares-picture,doc/spares.png,image_spares.tcl,0.4)
