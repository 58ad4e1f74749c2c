# SIGN-OFF
# make signoff builds the level from the sources to GDS and the hand-off views,
# then runs the sign-off command and the project's own checks. Every step runs,
# failed or not, and the summary counts them. The command reads only files, so
# it runs beside the own checks, which call make in turn and stay in series.
SIGNOFF_DIR := $(BUILD)/signoff_run
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STEPS := flow command views cells m7 floorplan spares scan xprop selftests
SIGNOFF_BESIDE := command

define signoff_step
start=$$(date +%s); \
$(MAKE) --no-print-directory signoff-$(1) > $(SIGNOFF_DIR)/$(1).log 2>&1; \
echo "$$? $$(( $$(date +%s) - start ))" > $(SIGNOFF_DIR)/$(1).status
endef

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff:
	@mkdir -p $(SIGNOFF_DIR); rm -f $(SIGNOFF_DIR)/*.status; \
	$(call signoff_step,flow); \
	for step in $(SIGNOFF_BESIDE); do \
		( $(call signoff_step,$$step) ) & \
	done; \
	for step in $(filter-out flow $(SIGNOFF_BESIDE),$(SIGNOFF_STEPS)); do \
		$(call signoff_step,$$step); \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		read status seconds < $(SIGNOFF_DIR)/$$step.status || { status=1; seconds=0; }; \
		if test "$$status" = 0; then passed=$$((passed + 1)); verdict=PASS; else failed=$$((failed + 1)); verdict=FAIL; fi; \
		echo "signoff: $$step $$verdict ($$seconds s)"; \
		tail -12 $(SIGNOFF_DIR)/$$step.log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-flow:
	$(MAKE) --no-print-directory views

# Only SIGNOFF PASS passes; a run that ends in anything else fails the step.
# SIGNOFF_RECORD=1 writes runs/signoff.csv from this run in place of comparing it.
SIGNOFF_RECORD ?=
signoff-command:
	signoff run signoff/midships_stb.toml --out $(SIGNOFF_OUT) $(if $(SIGNOFF_RECORD),--record) \
		| tee $(SIGNOFF_DIR)/command.out
	grep -q 'SIGNOFF PASS' $(SIGNOFF_DIR)/command.out

signoff-views:
	$(MAKE) --no-print-directory check-lef check-lef-selftest check-liberty check-liberty-selftest

signoff-cells:
	$(MAKE) --no-print-directory check-kit CHECK_KIT_DESIGN=$(ROUTE_DIR)/6_final.odb

signoff-m7:
	$(MAKE) --no-print-directory check-m7 check-m7-selftest

signoff-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(PNR_DIR)/3_place.odb

# Both databases are judged even when the first fails.
signoff-spares:
	@status=0; \
	for database in $(PNR_DIR)/3_place.odb $(PNR_DIR)/6_final.odb; do \
		$(MAKE) --no-print-directory check-spares CHECK_SPARES_DB=$$database || status=1; \
	done; \
	$(MAKE) --no-print-directory check-spares-selftest CHECK_SPARES_DB=$(PNR_DIR)/3_place.odb || status=1; \
	exit $$status

signoff-scan:
	$(MAKE) --no-print-directory scan-shift scan-shift-selftest SCAN_SHIFT_NETLIST=$(VIEWS_DIR)/midships_stb.v \
		SCAN_CHAINS=$(DFT_DIR)/chains_tree.txt

signoff-xprop:
	$(MAKE) --no-print-directory reset-xprop reset-xprop-selftest RESET_XPROP_NETLIST=$(VIEWS_DIR)/midships_stb.v

signoff-selftests:
	$(MAKE) --no-print-directory check-kit-selftest check-floorplan-selftest CHECK_ODB=$(PNR_DIR)/3_place.odb
