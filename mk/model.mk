MODEL_SRC := model/murphi
MODEL_OUT := $(BUILD)/murphi
MODEL_LIMIT := 300
RUMUR_OPTIONS := --threads 2 --pack-state off --set-capacity 1073741824

# CONFIGURATIONS
# Each is the smallest at which one group of requests collides. Covers tagged
# with other configuration names are removed from the copy that runs.
CONFIG_messages_loads := RECORDS=2
CONFIG_messages_records := RECORDS=1
CONFIG_pipeline_ports := STORE_BUDGET=2 LOAD_BUDGET=2 PORTS_USED=2 COMMIT=false RECORDS=2
CONFIG_pipeline_commit := STORE_BUDGET=3 LOAD_BUDGET=1 PORTS_USED=1 COMMIT=true RECORDS=2
CONFIG_pipeline_recovery := STORE_BUDGET=2 LOAD_BUDGET=3 PORTS_USED=1 COMMIT=false RECORDS=3
CONFIG_pipeline_nolag := $(CONFIG_pipeline_commit) LAG_FREE_SEQ=false
CONFIG_pipeline_far := $(CONFIG_pipeline_commit) HOIST=1
CONFIG_pipeline_records := STORE_BUDGET=1 LOAD_BUDGET=4 PORTS_USED=2 COMMIT=false RECORDS=1

# One checker: name, model, configuration, constants NAME=VALUE, rumur options,
# and the error that its run must report (empty when it must pass).
define model_checker
MODEL_RUNS += $(1)
$(MODEL_OUT)/$(1): $(MODEL_SRC)/$(2).m mk/model.mk | model-tools
	@sed -e '' $(foreach c,$(CONFIG_$(2)_$(3)) $(4),-e 's/^  $(firstword $(subst =, ,$(c))) : [^;]*;/  $(subst =, : ,$(c));/') \
	  -e '/^ *cover .*; *-- /{/-- .*\<$(3)\>/!d;}' \
	  $(MODEL_SRC)/$(2).m > $$@.m
	@for c in $(CONFIG_$(2)_$(3)) $(4); do \
	  grep -q "^  $$$${c%%=*} : $$$${c#*=};" $$@.m || { echo "model $(1): $$$$c not set"; exit 1; }; \
	done
	@rumur $(RUMUR_OPTIONS) $(5) --output $$@.c $$@.m
	@gcc -O2 -mcx16 -std=gnu11 -o $$@ $$@.c -lpthread
	@printf '%s\n' '$(6)' > $$@.expect
endef

# RUNS
# The runs with a fault switch must fail with the error named, which shows that
# each check can fail.
$(eval $(call model_checker,messages,messages,loads,,,))
$(eval $(call model_checker,messages-records,messages,records,,,))
$(eval $(call model_checker,pipeline-ports,pipeline,ports,,--deadlock-detection off,))
$(eval $(call model_checker,pipeline-commit,pipeline,commit,,--deadlock-detection off,))
$(eval $(call model_checker,pipeline-recovery,pipeline,recovery,,--deadlock-detection off,))
$(eval $(call model_checker,pipeline-no-lag,pipeline,nolag,,--deadlock-detection off,))
$(eval $(call model_checker,pipeline-far,pipeline,far,,--deadlock-detection off,))
$(eval $(call model_checker,pipeline-records,pipeline,records,,--deadlock-detection off,))
$(eval $(call model_checker,messages-age-from-head,messages,loads,FAULT=1,,region retired with a load that read a stale value))
$(eval $(call model_checker,messages-line-waits,messages,loads,FAULT=2,,deadlock))
$(eval $(call model_checker,messages-replay-keeps,messages,loads,FAULT=3,,invariant "record owned by a finished load" failed))
$(eval $(call model_checker,messages-no-own-cause,messages,loads,FAULT=4 LOADS=1,--deadlock-detection off,liveness property "every replay clears" violated))
$(eval $(call model_checker,messages-free-early,messages,loads,FAULT=5,,cache read misses a committed store))
$(eval $(call model_checker,messages-retire-reported,messages,loads,FAULT=6,,region retired with a load that read a stale value))
$(eval $(call model_checker,messages-no-reserve,messages,records,FAULT=7,,load sent again after a replay finds no record))
$(eval $(call model_checker,messages-ready-on-records,messages,records,FAULT=8,,deadlock))
$(eval $(call model_checker,messages-no-far,messages,records,FAULT=9,,invariant "record positions stay within the window" failed))
$(eval $(call model_checker,messages-no-record-rollback,messages,records,FAULT=10,--deadlock-detection off,liveness property "every replay clears" violated))
$(eval $(call model_checker,messages-position-wraps,messages,loads,FAULT=11,,load match differs from the youngest older visible store))
$(eval $(call model_checker,pipeline-retire-reported,pipeline,commit,FAULT=1,--deadlock-detection off,retire accepted in or after the cycle of an inversion report for its region))
$(eval $(call model_checker,pipeline-retire-early,pipeline,commit,FAULT=2,--deadlock-detection off,retire releases a record that a store check still needs))
$(eval $(call model_checker,pipeline-retire-loads,pipeline,commit,FAULT=7,--deadlock-detection off,retire with a load of the region still in the load pipeline))
$(eval $(call model_checker,pipeline-one-entry,pipeline,recovery,FAULT=3,--deadlock-detection off,recovery write lost))
$(eval $(call model_checker,pipeline-short-hold,pipeline,commit,FAULT=4,--deadlock-detection off,cache read misses a committed store))
$(eval $(call model_checker,pipeline-present-late,pipeline,ports,FAULT=5,--deadlock-detection off,load outcome differs from its meaning at acceptance))
$(eval $(call model_checker,pipeline-own-by-id,pipeline,commit,FAULT=6,--deadlock-detection off,own-region bit differs from its meaning at acceptance))
$(eval $(call model_checker,pipeline-no-far,pipeline,far,FAULT=8,--deadlock-detection off,invariant "record positions stay within the window" failed))
$(eval $(call model_checker,pipeline-reserve-seen,pipeline,records,FAULT=9,--deadlock-detection off,replay cause differs from its meaning at acceptance))

.PHONY: model model-tools
model-tools:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@command -v gcc > /dev/null || { echo "model: gcc is not installed"; exit 1; }
	@mkdir -p $(MODEL_OUT)

# Two compilers at a time, then one checker at a time on two threads.
model: model-tools
	@$(MAKE) --no-print-directory -s -j 2 $(addprefix $(MODEL_OUT)/,$(MODEL_RUNS))
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  log=$(MODEL_OUT)/$$run.log; \
	  expect=$$(cat $(MODEL_OUT)/$$run.expect); \
	  status=0; start=$$EPOCHSECONDS; \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$run > $$log 2>&1 || status=$$?; \
	  seconds=$$(( EPOCHSECONDS - start )); \
	  states=$$(grep -o '[0-9]* states,' $$log | tail -n 1 | tr -d ,); \
	  if [ $$status -eq 124 ]; then \
	    result="no result within $(MODEL_LIMIT) s"; failed=1; \
	  elif [ -z "$$expect" ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then result=pass; \
	    else result=FAIL; failed=1; grep -A 1 'error trace for\|not hit\|violated' $$log | head -n 12; fi; \
	  elif [ $$status -ne 0 ] && grep -qF "$$expect" $$log; then \
	    result="fails as meant"; \
	  else \
	    result="FAIL, expected: $$expect"; failed=1; \
	  fi; \
	  printf '%-26s %4d s  %16s  %s\n' $$run $$seconds "$$states" "$$result"; \
	done; \
	[ $$failed -eq 0 ] || { echo "model: FAIL, logs in $(MODEL_OUT)"; exit 1; }
