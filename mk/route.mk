# CLOCK TREE, ROUTING, FILL, GDS
ROUTE_DIR ?= $(BUILD)/pnr
ROUTE_REPORTS ?= $(BUILD)/pnr_late
VIEWS_DIR ?= $(BUILD)/views
ROUTE_THREADS := 6
ROUTE_UPSTREAM ?= place
ECO_FIXES ?=
M7_INPUT ?= $(ROUTE_DIR)/6_final.odb

# The placed database is 3_place.odb, or the newest 3_place*.odb before it exists.
ROUTE_PLACED = $(or $(wildcard $(ROUTE_DIR)/3_place.odb),$(firstword $(shell ls -t $(ROUTE_DIR)/3_place*.odb 2>/dev/null)))
ROUTE_COMMON = flow/pnr/setup.tcl flow/pnr/settings.tcl $(wildcard flow/pnr/outline.tcl) \
	flow/constraints/func.sdc flow/constraints/shift.sdc /opt/signoff/sdc.tcl $(KIT_DIR)/kit.sha1
ROUTE_ENV = PNR_BUILD=$(abspath $(ROUTE_DIR)) KIT_DIR=$(abspath $(KIT_DIR)) \
	PNR_NETLIST=$(abspath $(SYNTH_DIR)/midships_stb.v) PNR_SDC=$(abspath flow/constraints/func.sdc) \
	THREADS=$(ROUTE_THREADS) ROUTE_REPORTS=$(abspath $(ROUTE_REPORTS)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	DFT_DIR=$(abspath $(DFT_DIR))

# $(call route_stage,NAME,SCRIPT,INPUTS,OUTPUTS,ENVIRONMENT)
# A stage runs again only when the content of a script, a setting, the kit or
# an input database changes. Inputs are hashed by content alone, so a placed
# database under a new name but with the same content does not count.
define route_stage
	@set -euo pipefail; \
	mkdir -p $(ROUTE_REPORTS); \
	for file in $(3); do test -s $$file || { echo "$(1): $$file is missing"; exit 1; }; done; \
	{ sha1sum $(2) $(ROUTE_COMMON); for file in $(3); do sha1sum < $$file; done; \
	  echo "$(filter-out PNR_PLACED=%,$(5))"; } > $(ROUTE_REPORTS)/$(1).inputs; \
	present=1; for file in $(4); do test -s $$file || present=0; done; \
	if cmp -s $(ROUTE_REPORTS)/$(1).inputs $(ROUTE_REPORTS)/$(1).sha1 && test $$present -eq 1; then \
		echo "$(1): up to date"; exit 0; \
	fi; \
	rm -f $(ROUTE_REPORTS)/$(1).sha1 $(4); \
	echo "$(1): running, log in $(ROUTE_REPORTS)/$(1).log"; \
	$(ROUTE_ENV) $(5) openroad -no_splash -exit $(2) > $(ROUTE_REPORTS)/$(1).log 2>&1 \
		|| { tail -30 $(ROUTE_REPORTS)/$(1).log; echo "$(1): failed"; exit 1; }; \
	for file in $(4); do test -s $$file || { echo "$(1): $$file was not written"; exit 1; }; done; \
	grep -E '^(TIMING|CTS|SCAN|ROUTE|DRC|ANTENNA|CELLS|RUNTIME|ECO|VIEWS|PORTS|ELECTRICAL) ' $(ROUTE_REPORTS)/$(1).log || true; \
	mv $(ROUTE_REPORTS)/$(1).inputs $(ROUTE_REPORTS)/$(1).sha1
endef

.PHONY: cts scan-reorder cts-repair route route-global route-fix final eco check-m7 check-m7-selftest

cts: kit | $(ROUTE_UPSTREAM)
	@test -n "$(ROUTE_PLACED)" || { echo "cts: no placed database 3_place*.odb in $(ROUTE_DIR)"; exit 1; }
	@echo "cts: from $(ROUTE_PLACED)"
	$(call route_stage,cts,flow/pnr/cts.tcl,$(ROUTE_PLACED),$(ROUTE_DIR)/4_1_tree.odb,PNR_PLACED=$(abspath $(ROUTE_PLACED)))

# The chains are stitched by place at placement and follow the tree from here.
SCAN_REORDER_UPSTREAM ?= cts
scan-reorder: kit | $(SCAN_REORDER_UPSTREAM)
	$(call route_stage,scan-reorder,flow/pnr/scan_reorder.tcl,$(ROUTE_DIR)/4_1_tree.odb,\
		$(ROUTE_DIR)/4_2_reorder.odb $(abspath $(DFT_DIR))/chains_tree.txt,)

cts-repair: scan-reorder
	$(call route_stage,cts-repair,flow/pnr/cts_repair.tcl,$(ROUTE_DIR)/4_2_reorder.odb,$(ROUTE_DIR)/4_cts.odb,)

# Global route and its repair, where a change is judged before detailed routing.
route-global: cts-repair
	$(call route_stage,route-global,flow/pnr/route.tcl,$(ROUTE_DIR)/4_cts.odb,$(ROUTE_DIR)/5_1_grt.odb,ROUTE_STEP=global)
	@grep -A12 'GRT-0096' $(ROUTE_REPORTS)/route-global.log | grep -E '^Total' | sed 's/^/route-global: overflow /'

route: route-global
	$(call route_stage,route,flow/pnr/route.tcl,$(ROUTE_DIR)/5_1_grt.odb,$(ROUTE_DIR)/5_route.odb,ROUTE_STEP=detailed)

# The router's last markers are cleared by moving a cell beside each and
# routing its nets again. ROUTE_FIX_UPSTREAM= starts from an existing 5_route.odb.
ROUTE_FIX_UPSTREAM ?= route
route-fix: kit | $(ROUTE_FIX_UPSTREAM)
	$(call route_stage,route-fix,flow/pnr/route_fix.tcl,$(ROUTE_DIR)/5_route.odb,$(ROUTE_DIR)/5_2_route.odb,)

final: route-fix
	$(call route_stage,final,flow/pnr/finish.tcl,$(ROUTE_DIR)/5_2_route.odb,\
		$(ROUTE_DIR)/6_final.odb $(ROUTE_DIR)/6_final.def $(ROUTE_DIR)/6_final.gds,)

# ECO
# ECO_FIXES may name a file of fixes in place of the list in flow/pnr/eco.tcl.
eco: final
	$(call route_stage,eco,flow/pnr/eco.tcl,$(ROUTE_DIR)/6_final.odb $(ECO_FIXES),\
		$(ROUTE_DIR)/7_eco.odb $(ROUTE_DIR)/7_eco.def $(ROUTE_DIR)/7_eco.gds,ECO_FIXES=$(abspath $(ECO_FIXES)))

# M7 RESERVATION
# M7_INPUT may name another database or a DEF.
check-m7: final
	@set -uo pipefail; mkdir -p $(ROUTE_REPORTS); \
	$(ROUTE_ENV) M7_INPUT=$(abspath $(M7_INPUT)) openroad -no_splash -exit scripts/check_m7_reservation.tcl \
		> $(ROUTE_REPORTS)/check_m7.log 2>&1; \
	status=$$?; grep -E '^(M7|Error)' $(ROUTE_REPORTS)/check_m7.log; \
	test $$status -eq 0 && grep -q '^M7 PASS' $(ROUTE_REPORTS)/check_m7.log

# A copy of the final database gets one M7 wire on a reserved track, which the
# check must count as exactly one shape and fail on. A missing input must fail too.
define M7_PLANT_TCL
source flow/pnr/settings.tcl
read_db $(abspath $(ROUTE_DIR))/6_final.odb
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $$reserved_layer]
set tracks [lsort -integer [[$$block findTrackGrid $$layer] getGridX]]
set x [lindex $$tracks [expr {100 * $$reserved_every + $$reserved_phase}]]
set y [expr {[[$$block getDieArea] yMax] / 2}]
set encoder [odb::dbWireEncoder]
$$encoder begin [odb::dbWire_create [odb::dbNet_create $$block m7_selftest]]
$$encoder newPath $$layer ROUTED
$$encoder addPoint $$x $$y
$$encoder addPoint $$x [expr {$$y + 2000}]
$$encoder end
write_db $(abspath $(ROUTE_REPORTS))/m7_selftest.odb
endef

# A copy whose die reaches two M7 pitches past the last track must fail the span rule.
define M7_SPAN_TCL
source flow/pnr/settings.tcl
read_db $(abspath $(ROUTE_DIR))/6_final.odb
set block [ord::get_db_block]
set die [$$block getDieArea]
set pitch [[[ord::get_db_tech] findLayer $$reserved_layer] getPitch]
$$block setDieArea [odb::new_Rect [$$die xMin] [$$die yMin] [expr {[$$die xMax] + 2 * $$pitch}] [$$die yMax]]
write_db $(abspath $(ROUTE_REPORTS))/m7_span.odb
endef

check-m7-selftest: final
	$(shell mkdir -p $(ROUTE_REPORTS))$(file >$(ROUTE_REPORTS)/m7_plant.tcl,$(M7_PLANT_TCL))$(file >$(ROUTE_REPORTS)/m7_span.tcl,$(M7_SPAN_TCL))
	@set -uo pipefail; failed=0; \
	$(ROUTE_ENV) openroad -no_splash -exit $(ROUTE_REPORTS)/m7_plant.tcl > $(ROUTE_REPORTS)/m7_plant.log 2>&1 \
		|| { tail -20 $(ROUTE_REPORTS)/m7_plant.log; echo "check-m7-selftest: bad database not built"; exit 1; }; \
	$(ROUTE_ENV) M7_INPUT=$(abspath $(ROUTE_REPORTS))/m7_selftest.odb openroad -no_splash -exit \
		scripts/check_m7_reservation.tcl > $(ROUTE_REPORTS)/m7_selftest.log 2>&1; \
	status=$$?; grep -E '^(M7|Error)' $(ROUTE_REPORTS)/m7_selftest.log; \
	if test $$status -ne 0 && grep -q '^M7 signal 1$$' $(ROUTE_REPORTS)/m7_selftest.log \
		&& grep -q '^M7 FAIL: 1 shapes' $(ROUTE_REPORTS)/m7_selftest.log; then \
		echo "check-m7-selftest: planted wire caught"; \
	else echo "check-m7-selftest: planted wire not caught"; failed=1; fi; \
	$(ROUTE_ENV) M7_INPUT=$(abspath $(ROUTE_REPORTS))/m7_missing.odb openroad -no_splash -exit \
		scripts/check_m7_reservation.tcl > $(ROUTE_REPORTS)/m7_missing.log 2>&1; \
	status=$$?; grep -E '^(M7|Error)' $(ROUTE_REPORTS)/m7_missing.log; \
	if test $$status -ne 0 && grep -q '^M7 FAIL: no input' $(ROUTE_REPORTS)/m7_missing.log; then \
		echo "check-m7-selftest: missing input refused"; \
	else echo "check-m7-selftest: missing input not refused"; failed=1; fi; \
	$(ROUTE_ENV) openroad -no_splash -exit $(ROUTE_REPORTS)/m7_span.tcl > $(ROUTE_REPORTS)/m7_span.log 2>&1 \
		|| { tail -20 $(ROUTE_REPORTS)/m7_span.log; echo "check-m7-selftest: wide die not built"; exit 1; }; \
	$(ROUTE_ENV) M7_INPUT=$(abspath $(ROUTE_REPORTS))/m7_span.odb openroad -no_splash -exit \
		scripts/check_m7_reservation.tcl > $(ROUTE_REPORTS)/m7_span_check.log 2>&1; \
	status=$$?; grep -E '^(M7|Error)' $(ROUTE_REPORTS)/m7_span_check.log; \
	if test $$status -ne 0 && grep -q '^M7 FAIL: the M7 tracks do not span the die' $(ROUTE_REPORTS)/m7_span_check.log; then \
		echo "check-m7-selftest: short tracks caught"; \
	else echo "check-m7-selftest: short tracks not caught"; failed=1; fi; \
	test $$failed -eq 0 && echo "check-m7-selftest: 3 passed, 0 failed"
