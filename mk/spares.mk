# SPARE CELLS
CHECK_SPARES_DB ?= $(PNR_DIR)/3_spares.odb
SPARE_PLAN ?= doc/plan.rst

.PHONY: check-spares check-spares-selftest

check-spares: $(CHECK_SPARES_DB)
	cd $(PNR_DIR) && $(PNR_ENV) CHECK_DATABASE=$(abspath $(CHECK_SPARES_DB)) SPARE_PLAN=$(abspath $(SPARE_PLAN)) \
	  $(OPENROAD) -no_init -exit $(abspath scripts/check_spares.tcl)

# A database with one spare gate input left floating must fail the check on
# the tied item and on no other.
check-spares-selftest: $(CHECK_SPARES_DB)
	@cd $(PNR_DIR) && $(PNR_ENV) CHECK_DATABASE=$(abspath $(CHECK_SPARES_DB)) SELFTEST_DATABASE=selftest_spare_input.odb \
	  $(OPENROAD) -no_init -exit $(abspath scripts/check_spares_bad_input.tcl) > selftest_spare_input.log 2>&1 \
	  || { tail -5 $(PNR_DIR)/selftest_spare_input.log; echo "check-spares-selftest: cannot write the bad database"; exit 1; }
	@if (cd $(PNR_DIR) && $(PNR_ENV) CHECK_DATABASE=$(abspath $(PNR_DIR))/selftest_spare_input.odb \
	  SPARE_PLAN=$(abspath $(SPARE_PLAN)) $(OPENROAD) -no_init -exit $(abspath scripts/check_spares.tcl)) \
	  > $(PNR_DIR)/selftest_spares.log 2>&1; then \
	  cat $(PNR_DIR)/selftest_spares.log; echo "check-spares-selftest: the check passed a bad database"; exit 1; fi
	@pin=$$(sed -n 's/ left floating in .*//p' $(PNR_DIR)/selftest_spare_input.log); \
	test -n "$$pin" && grep -qxF "FAIL tied: $$pin is unconnected" $(PNR_DIR)/selftest_spares.log \
	  && test $$(grep -c '^FAIL ' $(PNR_DIR)/selftest_spares.log) -eq 1 \
	  && grep -qx '6 passed, 1 failed' $(PNR_DIR)/selftest_spares.log \
	  || { cat $(PNR_DIR)/selftest_spares.log; echo "check-spares-selftest: failed for another reason"; exit 1; }; \
	echo "check-spares-selftest: the floating input $$pin was caught"
