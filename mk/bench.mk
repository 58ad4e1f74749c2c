BENCH_DIR := $(BUILD)/tb
BENCH_BIN := $(BENCH_DIR)/obj/bench
BENCH_SOURCES := $(shell cat rtl/files.f) $(wildcard rtl/models/*.sv) model/stb_model_pkg.sv tb/midships_stb_tb.sv
BENCH_PERIOD := 1.25

# One run per line, named by its plusargs
BENCH_RUNS := \
  test=workload \
  test=forward \
  test=inversion \
  test=rollback \
  test=retire \
  test=commit \
  test=core_reset \
  test=cfg_reset \
  test=registers \
  test=random,seed=1 \
  test=random,seed=2 \
  test=review

# The directed bench of signoff/midships_stb.toml (extra_bench): its top and runs
EXTRA_BENCH_TOP := record_known_tb
EXTRA_BENCH_BIN := $(BENCH_DIR)/extra/bench
EXTRA_BENCH_SOURCES := $(shell cat rtl/files.f) $(wildcard rtl/models/*.sv) tests/record_known_tb.sv
EXTRA_BENCH_RUNS := test=record_known

$(BENCH_BIN): $(BENCH_SOURCES) rtl/files.f
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module midships_stb_tb --Mdir $(BENCH_DIR)/obj -o bench -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -f rtl/files.f $(wildcard rtl/models/*.sv) model/stb_model_pkg.sv tb/midships_stb_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

$(EXTRA_BENCH_BIN): $(EXTRA_BENCH_SOURCES) rtl/files.f
	@mkdir -p $(BENCH_DIR)/extra
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module $(EXTRA_BENCH_TOP) --Mdir $(BENCH_DIR)/extra -o bench -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -f rtl/files.f $(wildcard rtl/models/*.sv) tests/record_known_tb.sv > $(BENCH_DIR)/extra/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/extra/build.log; exit 1; }

# Each run of the testbench, then each run of the directed bench
.PHONY: bench
bench: $(BENCH_BIN) $(EXTRA_BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS) $(addprefix extra:,$(EXTRA_BENCH_RUNS)); do \
	  bin=$(BENCH_BIN); \
	  case $$run in extra:*) bin=$(EXTRA_BENCH_BIN); run=$${run#extra:};; esac; \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  name=$$(echo $$run | tr '=,' '-_'); \
	  start=$$EPOCHREALTIME; \
	  $$bin $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$EPOCHREALTIME - $$start }"); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | grep -v '^FIGURE ' | tail -n 1); \
	  printf '%-28s %6.2f s  %s\n' "$$args" $$seconds "$$last"; \
	  grep '^FIGURE ' $(BENCH_DIR)/$$name.log | sed 's/^/    /'; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
