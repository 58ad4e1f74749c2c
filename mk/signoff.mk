# SIGN-OFF
# make signoff builds the level from the sources to GDS and the hand-off views,
# then runs the sign-off command and the project's own checks. Every step runs,
# failed or not, and the summary counts them.
SIGNOFF_DIR := $(BUILD)/signoff_run
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STEPS := flow command views cells m7 floorplan scan xprop selftests

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff:
	@mkdir -p $(SIGNOFF_DIR); \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory signoff-$$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); verdict=PASS; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		echo "signoff: $$step $$verdict ($$(( $$(date +%s) - start )) s)"; \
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

signoff-scan:
	$(MAKE) --no-print-directory scan-shift scan-shift-selftest SCAN_SHIFT_NETLIST=$(VIEWS_DIR)/midships_stb.v \
		SCAN_CHAINS=$(DFT_DIR)/chains_tree.txt

signoff-xprop:
	$(MAKE) --no-print-directory reset-xprop reset-xprop-selftest RESET_XPROP_NETLIST=$(VIEWS_DIR)/midships_stb.v

signoff-selftests:
	$(MAKE) --no-print-directory check-kit-selftest check-floorplan-selftest CHECK_ODB=$(PNR_DIR)/3_place.odb
