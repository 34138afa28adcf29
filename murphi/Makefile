# ============================================================================
# Makefile   Murphi models of the cache protocol
# ============================================================================

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= ../build/murphi

CFLAGS  := -std=c11 -O2 -mcx16
HERE    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Configurations (constant overrides of the model source)
# ----------------------------------------------------------------------------

messages_refill   := DEPTH=1 RESET_ENABLE=false UPSET_ENABLE=false CLEAR_ENABLE=false
messages_order    := DEPTH=2 RESET_ENABLE=false UPSET_ENABLE=false CLEAR_ENABLE=false ERROR_ENABLE=false PROGRESS=false
messages_reset    := DEPTH=1 UPSET_ENABLE=false CLEAR_ENABLE=false ERROR_ENABLE=false
messages_clear    := DEPTH=1 RESET_ENABLE=false UPSET_ENABLE=false ERROR_ENABLE=false
messages_parity   := LINES=2 DEPTH=1 UPSETS=2 RESET_ENABLE=false ERROR_ENABLE=false

pipeline_single   := FETCHERS=1
pipeline_merge    := LINES=2
pipeline_banks    := BANKS=2 LINES=1
pipeline_victim   := DEPTH=1 PROGRESS=false

CHECKS := messages_refill messages_order messages_reset messages_clear messages_parity \
          pipeline_single pipeline_merge pipeline_banks pipeline_victim

# Each mutant must fail on the property named (an extended regular expression).
mutant_binv_wait      := $(messages_refill) MUTANT=1
mutant_binv_wait_fail := inclusion
mutant_slave_reset    := $(messages_reset) MUTANT=2
mutant_slave_reset_fail := R burst with no AR open
mutant_flag_lost      := $(messages_parity) MUTANT=4
mutant_flag_lost_fail := inclusion
mutant_reserved_way   := $(messages_refill) MUTANT=5
mutant_reserved_way_fail := one way or one miss entry
mutant_hit_presence   := $(messages_refill) MUTANT=7
mutant_hit_presence_fail := inclusion
mutant_grant_epoch    := FETCHERS=1 GRANT_EPOCH=false
mutant_grant_epoch_fail := live request is not the queue head
mutant_grant_spacing  := LINES=2 MUTANT=1
mutant_grant_spacing_fail := slot taken twice|stale tag row|empty queue

MUTANTS := mutant_binv_wait mutant_slave_reset mutant_flag_lost mutant_reserved_way \
           mutant_hit_presence mutant_grant_epoch mutant_grant_spacing

model_of = $(if $(filter pipeline_% mutant_grant_%,$(1)),pipeline,messages)

.PHONY: model model-mutants clean
.SECONDARY:

# Verifiers run one at a time, since each takes its own threads.
.NOTPARALLEL:

model: $(CHECKS:%=$(BUILD)/%.pass)

model-mutants: $(MUTANTS:%=$(BUILD)/%.fail)

# ----------------------------------------------------------------------------
# Build one verifier
# ----------------------------------------------------------------------------

$(BUILD)/%.m: $(HERE)messages.m $(HERE)pipeline.m $(HERE)Makefile
	@mkdir -p $(BUILD)
	cp $(HERE)$(call model_of,$*).m $@
	@for setting in $($*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: *\)[^;]*;/\1$$value;/" $@; \
	  grep -q "^  $$name *: *$$value;" $@ || { echo "$*: no constant $$name"; exit 1; }; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# A time-out or crash is a failure.
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^\s+[0-9]+ states' $(BUILD)/$*.log | tail -1 | awk '{print $$1}'); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "PASS $* $$states states $$seconds s" | tee $@; \
	else \
	  echo "FAIL $* status $$status after $$seconds s, see $(BUILD)/$*.log"; exit 1; \
	fi

$(BUILD)/%.fail: $(BUILD)/%.bin
	@rm -f $@
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] \
	   && grep -q 'error(s) found' $(BUILD)/$*.log \
	   && grep -qE '$($*_fail)' $(BUILD)/$*.log; then \
	  echo "CAUGHT $* ($($*_fail))" | tee $@; \
	else \
	  echo "MISSED $* status $$status, see $(BUILD)/$*.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
