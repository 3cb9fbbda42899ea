# Protocol models, checked with rumur

BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= gcc
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS = -O2 -mcx16

MODELS = messages lookup

.PHONY: model counterexamples tools clean

model: tools $(MODELS:%=$(BUILD)/%)
	@for name in $(MODELS); do \
	  echo "== $$name"; \
	  /usr/bin/time -f "$$name: %e s, %M KB" $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "cover|states,|No error found|error\(s\) found" $(BUILD)/$$name.log; \
	  tail -1 $(BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    echo "FAIL $$name (log in $(BUILD)/$$name.log)"; exit 1; \
	  fi; \
	done

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) is not installed"; exit 1; }
	@test -x /usr/bin/time || { echo "/usr/bin/time is not installed (apt-get install time)"; exit 1; }

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A counterexample is replayed with its rule switched off and must fail with its own message.
# Arguments: name, model, sed script on the model's constants, expected message.
define replay
	sed -e '$(3)' $(2).m > $(BUILD)/replay/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/replay/$(1).c $(BUILD)/replay/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/replay/$(1) $(BUILD)/replay/$(1).c -lpthread
	! $(BUILD)/replay/$(1) > $(BUILD)/replay/$(1).log 2>&1
	grep -q "$(4)" $(BUILD)/replay/$(1).log
	@echo "$(1): $(4), $$(grep -E 'states,' $(BUILD)/replay/$(1).log | sed 's/^[[:space:]]*//')"
endef

counterexamples: tools
	mkdir -p $(BUILD)/replay
	$(call replay,grant_holders,messages,s/GRANT_CHECKS_HOLDERS: true/GRANT_CHECKS_HOLDERS: false/,no access in flight on an extent under copy)
	$(call replay,release_guard,messages,s/RELEASE_AFTER_GUARD: true/RELEASE_AFTER_GUARD: false/,every access in flight is covered by the owner table)
	$(call replay,stale_ack,messages,s/ACKS_END_AT_RESET: true/ACKS_END_AT_RESET: false/;s/TAG_COUNT: 2/TAG_COUNT: 8/;s/TAG_WINDOW: 1/TAG_WINDOW: 4/;s/LOOKUPS: true/LOOKUPS: false/;s/HEAD_RESETS: true/HEAD_RESETS: false/,acknowledgment taken for another notice)
	$(call replay,copy_after_reset,messages,s/COPY_WAITS_AFTER_RESET: true/COPY_WAITS_AFTER_RESET: false/,no access in flight on an extent under copy)
	$(call replay,read_in_reset,lookup,s/READ_GATED_BY_RESET: true/READ_GATED_BY_RESET: false/,core write meets a lookup read)
	$(call replay,confirm_after_reset,lookup,s/CONFIRM_CLEARED_BY_CORE_RESET: true/CONFIRM_CLEARED_BY_CORE_RESET: false/,lease written while the head can read it unfenced)

clean:
	rm -rf $(BUILD)
