# HAND-OFF VIEWS
# One session a corner. The slow one also writes the GDS, LEF, netlist, SDC and
# pin order. VIEWS_UPSTREAM= starts from an existing 6_final.odb.
VIEWS_UPSTREAM ?= final
VIEWS_THREADS := 4
VIEW_INPUTS = $(ROUTE_DIR)/6_final.odb $(ROUTE_DIR)/6_final.gds $(ROUTE_DIR)/midships_stb.pin_order
VIEW_CORNERS := slow typical fast
VIEWS_ONCE = $(addprefix $(VIEWS_DIR)/midships_stb,.lef .v .func.sdc .shift.sdc .gds .pin_order)
view_files = $(addprefix $(VIEWS_DIR)/midships_stb,_$(1).lib _$(1)_early.lib .$(1).spef)

.PHONY: views check-lef check-lef-selftest check-liberty check-liberty-selftest

views: kit | $(VIEWS_UPSTREAM)
	$(call route_stage,views-slow,flow/pnr/views.tcl,$(VIEW_INPUTS),\
		$(call view_files,slow) $(VIEWS_ONCE),VIEW_CORNER=slow THREADS=$(VIEWS_THREADS))
	$(call route_stage,views-typical,flow/pnr/views.tcl,$(VIEW_INPUTS),\
		$(call view_files,typical),VIEW_CORNER=typical THREADS=$(VIEWS_THREADS))
	$(call route_stage,views-fast,flow/pnr/views.tcl,$(VIEW_INPUTS),\
		$(call view_files,fast),VIEW_CORNER=fast THREADS=$(VIEWS_THREADS))
	@set -uo pipefail; \
	tclsh flow/kit/check_kit.tcl $(KIT_DIR) $(ROUTE_DIR)/6_final.odb > $(VIEWS_DIR)/midships_stb.cell_audit.txt 2>&1; \
	status=$$?; tail -4 $(VIEWS_DIR)/midships_stb.cell_audit.txt; \
	test $$status -eq 0 || { echo "views: the cell audit of 6_final.odb failed"; exit 1; }
	@ls -l $(VIEWS_DIR)

# LEF ABSTRACT
LEF_CHECK = python3 scripts/check_lef.py --def $(ROUTE_DIR)/6_final.def \
	--tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --settings flow/pnr/settings.tcl \
	--pin-order $(VIEWS_DIR)/midships_stb.pin_order

check-lef: views
	$(LEF_CHECK) --lef $(VIEWS_DIR)/midships_stb.lef

# Each damaged copy carries one fault, which the check must name and fail on:
# an obstruction over M7 track 300 (reserved, since 300 is a multiple of 3),
# a north pin moved to M4, and a west pin moved to the east edge. A missing
# LEF must fail too.
LEF_SELFTEST = $(ROUTE_REPORTS)/lef_selftest
LEF_RESERVED_X = $(shell awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
	/^TRACKS X .* LAYER M7 / { printf "%.3f", ($$3 + 300 * $$7) / unit; exit }' $(ROUTE_DIR)/6_final.def)

check-lef-selftest: views
	@set -uo pipefail; failed=0; mkdir -p $(LEF_SELFTEST); \
	lef=$(VIEWS_DIR)/midships_stb.lef; \
	test -n "$(LEF_RESERVED_X)" || { echo "check-lef-selftest: no M7 tracks in 6_final.def"; exit 1; }; \
	awk -v x=$(LEF_RESERVED_X) '{ print } /^  OBS$$/ { print "    LAYER M7 ;"; \
		printf "      RECT %.3f 90.000 %.3f 91.000 ;\n", x - 0.040, x + 0.040 }' $$lef > $(LEF_SELFTEST)/track.lef; \
	awk '/^  PIN / { pin = $$2 } pin == "cfg_clk" && /LAYER M5/ { sub("M5", "M4") } { print }' $$lef \
		> $(LEF_SELFTEST)/layer.lef; \
	awk '/^  SIZE / { width = $$2 } /^  PIN / { pin = $$2 } \
		pin == "ld0_addr[10]" && /RECT/ { $$2 = sprintf("%.3f", width - ($$4 - $$2)); $$4 = sprintf("%.3f", width) } \
		{ print }' $$lef > $(LEF_SELFTEST)/side.lef; \
	for case in track layer side missing; do \
		$(LEF_CHECK) --lef $(LEF_SELFTEST)/$$case.lef > $(LEF_SELFTEST)/$$case.log 2>&1; \
		echo "$$?" > $(LEF_SELFTEST)/$$case.status; \
	done; \
	expect() { \
		if test "$$(cat $(LEF_SELFTEST)/$$1.status)" -ne 0 && grep -qE "$$2" $(LEF_SELFTEST)/$$1.log; then \
			echo "check-lef-selftest: $$1 caught"; \
		else echo "check-lef-selftest: $$1 not caught"; cat $(LEF_SELFTEST)/$$1.log; failed=1; fi; \
	}; \
	expect track '^LEF M7: [0-9]+ reserved tracks, 1 under an obstruction or pin$$'; \
	expect layer '^LEF pin cfg_clk: M4 north, pin order M5 north$$'; \
	expect side '^LEF pin ld0_addr\[10\]: M6 east, pin order M6 west$$|^LEF pin ld0_addr\[10\]: M4 east, pin order M4 west$$'; \
	expect missing '^LEF FAIL: cannot read'; \
	$(LEF_CHECK) --lef $$lef > $(LEF_SELFTEST)/real.log 2>&1 \
		&& echo "check-lef-selftest: real LEF passes" \
		|| { echo "check-lef-selftest: real LEF refused"; tail -5 $(LEF_SELFTEST)/real.log; failed=1; }; \
	test $$failed -eq 0 && echo "check-lef-selftest: 5 passed, 0 failed"

# LIBERTY AGAINST FLAT TIMING
# The routed database with its SPEF and the functional SDC (openroad), against
# the two models of the same corner in a wrapper with the same clocks,
# uncertainty, drivers and loads (sta). The models hold scalar arcs taken at
# an ideal edge, while the SDC's driver gives each pin a slew (78 ps at
# core_clk, slow corner), which left errors of up to 24.1 ps on the first
# routed database. The tolerance lies just above that, well under the faults
# of 40 ps and more that the model had before its arcs were moved.
LIBERTY_TOLERANCE_PS := 25
LIBERTY_ENV = $(ROUTE_ENV) THREADS=$(VIEWS_THREADS) LIBERTY_TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS)

check-liberty: views
	@set -uo pipefail; failed=0; mkdir -p $(ROUTE_REPORTS); \
	for corner in $(VIEW_CORNERS); do \
		log=$(ROUTE_REPORTS)/liberty_$$corner; \
		$(LIBERTY_ENV) VIEW_CORNER=$$corner openroad -no_splash -exit scripts/liberty_compare_flat.tcl \
			> $$log.flat.log 2>&1 \
			&& $(LIBERTY_ENV) VIEW_CORNER=$$corner sta -no_splash -exit scripts/liberty_compare_model.tcl \
			> $$log.model.log 2>&1; \
		status=$$?; \
		grep -hE '^(LIBERTY|Error)' $$log.flat.log $$log.model.log 2>/dev/null; \
		if test $$status -ne 0 || ! grep -q '^LIBERTY PASS' $$log.model.log; then \
			echo "check-liberty: $$corner failed"; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "check-liberty: $(words $(VIEW_CORNERS)) corners within $(LIBERTY_TOLERANCE_PS) ps"

# A copy of the slow model with the setup arc of ld0_addr[10] lowered by 50 ps
# must fail on that figure alone, and a missing model must fail too.
LIBERTY_SELFTEST = $(ROUTE_REPORTS)/liberty_selftest

check-liberty-selftest: views
	@set -uo pipefail; failed=0; mkdir -p $(LIBERTY_SELFTEST)/damaged $(LIBERTY_SELFTEST)/missing; \
	if ! test -s $(ROUTE_REPORTS)/liberty_slow_flat.tsv; then \
		$(LIBERTY_ENV) VIEW_CORNER=slow openroad -no_splash -exit scripts/liberty_compare_flat.tcl \
			> $(LIBERTY_SELFTEST)/flat.log 2>&1 || { echo "check-liberty-selftest: flat timing failed"; exit 1; }; \
	fi; \
	for case in damaged missing; do \
		ln -sf $(abspath $(ROUTE_REPORTS))/liberty_slow_flat.tsv $(LIBERTY_SELFTEST)/$$case/liberty_slow_flat.tsv; \
		for file in midships_stb_slow_early.lib midships_stb.v; do \
			ln -sf $(abspath $(VIEWS_DIR))/$$file $(LIBERTY_SELFTEST)/$$case/$$file; \
		done; \
	done; \
	awk '/^ *pin\("/ { pin = $$0 } /timing_type/ { type = $$3 } \
		pin ~ /"ld0_addr\[10\]"/ && type == "setup_rising;" && /values\("/ { \
			match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2) - 50; \
			sub(/"[^"]*"/, "\"" value "\"") } \
		{ print }' $(VIEWS_DIR)/midships_stb_slow.lib > $(LIBERTY_SELFTEST)/damaged/midships_stb_slow.lib; \
	for case in damaged missing; do \
		$(LIBERTY_ENV) VIEW_CORNER=slow VIEWS_DIR=$(abspath $(LIBERTY_SELFTEST))/$$case \
			ROUTE_REPORTS=$(abspath $(LIBERTY_SELFTEST))/$$case \
			sta -no_splash -exit scripts/liberty_compare_model.tcl > $(LIBERTY_SELFTEST)/$$case.log 2>&1; \
		echo $$? > $(LIBERTY_SELFTEST)/$$case.status; \
	done; \
	if test "$$(cat $(LIBERTY_SELFTEST)/damaged.status)" -ne 0 \
		&& grep -q '^LIBERTY FAIL slow: 1 figures beyond' $(LIBERTY_SELFTEST)/damaged.log \
		&& grep -q 'worst error +[0-9.]* ps (ld0_addr\[10\] setup)' $(LIBERTY_SELFTEST)/damaged.log; then \
		echo "check-liberty-selftest: moved arc caught"; \
	else echo "check-liberty-selftest: moved arc not caught"; tail -5 $(LIBERTY_SELFTEST)/damaged.log; failed=1; fi; \
	if test "$$(cat $(LIBERTY_SELFTEST)/missing.status)" -ne 0 \
		&& grep -q '^LIBERTY FAIL: no .*midships_stb_slow.lib' $(LIBERTY_SELFTEST)/missing.log; then \
		echo "check-liberty-selftest: missing model refused"; \
	else echo "check-liberty-selftest: missing model not refused"; tail -5 $(LIBERTY_SELFTEST)/missing.log; failed=1; fi; \
	test $$failed -eq 0 && echo "check-liberty-selftest: 2 passed, 0 failed"
