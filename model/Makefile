BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS := -std=c11 -O2 -mcx16
TIME_LIMIT := 300

# one thread keeps the verifier within its share of the machine
RUMUR_FLAGS := --threads 1 --deadlock-detection stuck

.PHONY: all messages one_slice pipeline counterexamples clean

all: messages one_slice pipeline

# the message model again at one slice, with a third descriptor on port 0 that can park again in
# an entry freed by a retry
ONE_SLICE := SLICES=1,PORT0_DESCRIPTORS=3

# a copy of a model with some constants set: $(1) model, $(2) NAME=VALUE settings separated by
# commas, $(3) copy
set_constants = cp $(1) $(3); \
  for setting in $$(echo $(2) | tr , ' '); do \
    sed -i "s/^  $${setting%%=*}: [^;]*;/  $${setting%%=*}: $${setting\#*=};/" $(3); \
  done

messages one_slice pipeline: %: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -n 40 $(BUILD)/$@.log; exit 1; }
	grep -A 3 "^Status" $(BUILD)/$@.log
	grep "states, " $(BUILD)/$@.log

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/one_slice.m: messages.m | $(BUILD)
	$(call set_constants,$<,$(ONE_SLICE),$@)

$(BUILD):
	mkdir -p $@

# Each line undoes one fix, with the sizes that show it. Every such model must fail, and its trace
# is kept.
FIXES_OFF := \
  messages:SHARED_LANE=true:r1_shared_lane \
  messages:RETRY_BEFORE_HELD=true:r6_retry_before_held \
  messages:EXPIRE_IN_FLIGHT=true:r6_expire_in_flight \
  messages:SHARED_CREDITS=true:shared_credits \
  messages:$(ONE_SLICE),SHARED_TABLE=true:shared_table \
  messages:SHARED_ENTRY=true:shared_entry \
  messages:SECOND_PASS_WAITS=true:second_pass_waits \
  messages:PARK_WAITS=true:park_waits \
  messages:SHARED_ROTATION=true:shared_rotation \
  pipeline:NO_KEY_FORWARD=true:r2_no_key_forward \
  pipeline:NO_HELD_WRITE=true:r3_no_held_write \
  pipeline:NO_STATE_FORWARD=true:no_state_forward \
  pipeline:STALE_EXPIRY=true:stale_expiry_ahead \
  pipeline:AHEAD_ALWAYS_REFRESHED=true:ahead_always_refreshed

counterexamples: | $(BUILD)
	@for fix in $(FIXES_OFF); do \
	  model=$${fix%%:*}; rest=$${fix#*:}; settings=$${rest%%:*}; name=$${rest#*:}; \
	  $(call set_constants,$$model.m,$$settings,$(BUILD)/$$name.m); \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$name: no counterexample"; exit 1; fi; \
	  if [ $$status -eq 124 ]; then echo "$$name: time limit"; exit 1; fi; \
	  message=$$(awk '/error trace for/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' $(BUILD)/$$name.log); \
	  echo "$$name: $$message"; \
	done

clean:
	rm -rf $(BUILD)
