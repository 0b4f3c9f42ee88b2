MURPHI_SRC ?= model/murphi
MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 2
MURPHI_TIMEOUT ?= 300
RUMUR ?= rumur
MURPHI_CC ?= cc

# CONFIGURATIONS
# name, model, then NAME=VALUE settings of its constants
MURPHI_RUNS := \
  link_traffic:link:FRAMES=4,CLUSTERS=2,REQUESTS=0,CORE_RESETS=0,APB_RESETS=0 \
  link_presetn:link:FRAMES=1,CLUSTERS=1,REQUESTS=2,CORE_RESETS=0,APB_RESETS=1 \
  link_rst:link:FRAMES=1,CLUSTERS=1,REQUESTS=2,CORE_RESETS=1,APB_RESETS=0 \
  link_reset_traffic:link:FRAMES=2,CLUSTERS=1,REQUESTS=1,CORE_RESETS=1,APB_RESETS=0 \
  labeler:labeler:ROWS=3,PIXELS=24,BUBBLES=0,LAST_PAIR_P1=false,DRAIN_CHECK=false \
  labeler_bubble:labeler:ROWS=2,PIXELS=16,BUBBLES=2,LAST_PAIR_P1=true

# each of these must give a counterexample
MURPHI_FAULTS := \
  link_no_reserve:link:FRAMES=1,CLUSTERS=2,REQUESTS=1,CORE_RESETS=0,APB_RESETS=0,RESERVE_CONFIG_CREDIT=false \
  link_no_open_limit:link:FRAMES=3,CLUSTERS=2,REQUESTS=0,CORE_RESETS=0,APB_RESETS=0,LIMIT_OPEN_FRAMES=false \
  link_marker_early:link:FRAMES=1,CLUSTERS=2,REQUESTS=0,CORE_RESETS=0,APB_RESETS=0,WAIT_FOR_RESULTS=false \
  link_grant_into_reset:link:FRAMES=1,CLUSTERS=1,REQUESTS=0,CORE_RESETS=1,APB_RESETS=0,GRANT_AFTER_SENDER_RESET=false \
  link_bridge_overtakes:link:FRAMES=1,CLUSTERS=1,REQUESTS=2,CORE_RESETS=0,APB_RESETS=1,BRIDGE_WAITS_FOR_CSR=false \
  link_write_busy:link:FRAMES=1,CLUSTERS=2,REQUESTS=2,CORE_RESETS=0,APB_RESETS=0,TABLE_WRITE_NEEDS_IDLE=false \
  labeler_no_bypass_b:labeler:ROWS=3,PIXELS=24,BUBBLES=0,LAST_PAIR_P1=false,BYPASS_IN_B=false \
  labeler_no_bypass_k:labeler:ROWS=3,PIXELS=24,BUBBLES=0,LAST_PAIR_P1=false,BYPASS_IN_K=false \
  labeler_no_bypass_carried:labeler:ROWS=2,PIXELS=16,BUBBLES=2,LAST_PAIR_P1=true,BYPASS_CARRIED=false \
  labeler_no_second_run:labeler:ROWS=3,PIXELS=24,BUBBLES=0,LAST_PAIR_P1=false,SECOND_RUN_MERGE=false \
  labeler_early_free:labeler:ROWS=3,PIXELS=24,BUBBLES=0,LAST_PAIR_P1=false,LATE_ABSORBED_FREE=false

murphi_name = $(word 1,$(subst :, ,$(1)))
murphi_model = $(word 2,$(subst :, ,$(1)))
murphi_settings = $(subst $(comma), ,$(word 3,$(subst :, ,$(1))))
comma := ,

# $(1) run, $(2) the verdict: pass or fail
define murphi_rule
$(MURPHI_BUILD)/$(call murphi_name,$(1)).$(2): $(MURPHI_SRC)/$(call murphi_model,$(1)).m $(lastword $(MAKEFILE_LIST))
	@mkdir -p $(MURPHI_BUILD)
	cp $$< $(MURPHI_BUILD)/$(call murphi_name,$(1)).m
	for setting in $(call murphi_settings,$(1)); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name : " $(MURPHI_BUILD)/$(call murphi_name,$(1)).m || { echo "no constant $$$$name"; exit 1; }; \
	  sed -i "s/^\(  $$$$name :\) [^;]*;/\1 $$$$value;/" $(MURPHI_BUILD)/$(call murphi_name,$(1)).m; \
	done
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection off \
	  -o $(MURPHI_BUILD)/$(call murphi_name,$(1)).c $(MURPHI_BUILD)/$(call murphi_name,$(1)).m
	$(MURPHI_CC) -O2 -mcx16 -o $(MURPHI_BUILD)/$(call murphi_name,$(1)) \
	  $(MURPHI_BUILD)/$(call murphi_name,$(1)).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(call murphi_name,$(1)) \
	  > $(MURPHI_BUILD)/$(call murphi_name,$(1)).log 2>&1; \
	status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MURPHI_BUILD)/$(call murphi_name,$(1)).log | tail -1); \
	echo "$(call murphi_name,$(1)): exit $$$$status, $$$${seconds} s, $$$$states"; \
	if [ $$$$status -eq 124 ]; then echo "$(call murphi_name,$(1)): time-out"; exit 1; fi; \
	if [ "$(2)" = pass ]; then \
	  [ $$$$status -eq 0 ] && grep -q 'No error found' $(MURPHI_BUILD)/$(call murphi_name,$(1)).log \
	    || { grep -E 'Assertion failed|invariant .* failed|property .* violated|undefined value' \
	      $(MURPHI_BUILD)/$(call murphi_name,$(1)).log | head -1; exit 1; }; \
	else \
	  [ $$$$status -ne 0 ] && grep -qE '[1-9][0-9]* error\(s\) found' $(MURPHI_BUILD)/$(call murphi_name,$(1)).log \
	    || { echo "$(call murphi_name,$(1)): expected a counterexample"; exit 1; }; \
	  grep -E 'Assertion failed|invariant .* failed|property .* violated|undefined value' \
	    $(MURPHI_BUILD)/$(call murphi_name,$(1)).log | head -1; \
	fi
	touch $$@
endef

$(foreach run,$(MURPHI_RUNS),$(eval $(call murphi_rule,$(run),pass)))
$(foreach run,$(MURPHI_FAULTS),$(eval $(call murphi_rule,$(run),fail)))

.PHONY: model model-faults
model: $(foreach run,$(MURPHI_RUNS),$(MURPHI_BUILD)/$(call murphi_name,$(run)).pass)
model-faults: $(foreach run,$(MURPHI_FAULTS),$(MURPHI_BUILD)/$(call murphi_name,$(run)).fail)
