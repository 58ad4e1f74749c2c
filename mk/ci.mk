# CONTINUOUS INTEGRATION
CI_DIR := $(BUILD)/ci
CI_STEPS := lock flow early floorplan spares cells selftests
CI_PARALLEL := function

# The function step runs beside the others, which need none of its results.
.PHONY: ci $(addprefix ci-,$(CI_STEPS) $(CI_PARALLEL))
ci:
	@mkdir -p $(CI_DIR); \
	for step in $(CI_PARALLEL); do \
		rm -f $(CI_DIR)/$$step.status; \
		( start=$$(date +%s); \
		  $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; \
		  echo "$$? $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$step.status ) & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); verdict=PASS; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		echo "ci: $$step $$verdict ($$(( $$(date +%s) - start )) s)"; \
		tail -15 $(CI_DIR)/$$step.log | sed 's/^/    /'; \
	done; \
	wait; \
	for step in $(CI_PARALLEL); do \
		read status seconds < $(CI_DIR)/$$step.status || { status=1; seconds=0; }; \
		if test "$$status" = 0; then passed=$$((passed + 1)); verdict=PASS; else failed=$$((failed + 1)); verdict=FAIL; fi; \
		echo "ci: $$step $$verdict ($$seconds s, beside the others)"; \
		tail -15 $(CI_DIR)/$$step.log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lock:
	signoff lock

# Verdicts other than FAIL and ERROR end in exit 0: PARTIAL is the best that --only can give.
ci-function:
	signoff run signoff/midships_stb.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

ci-flow:
	$(MAKE) --no-print-directory spares

ci-early:
	signoff run signoff/midships_stb.toml --early $(BUILD)/pnr/3_spares.odb --out $(CI_DIR)/early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BUILD)/pnr/3_spares.odb

ci-spares:
	$(MAKE) --no-print-directory check-spares CHECK_SPARES_DB=$(BUILD)/pnr/3_spares.odb

ci-cells:
	$(MAKE) --no-print-directory check-kit CHECK_KIT_DESIGN=$(BUILD)/pnr/3_spares.odb

ci-selftests:
	$(MAKE) --no-print-directory check-kit-selftest check-floorplan-selftest check-spares-selftest
