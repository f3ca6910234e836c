MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(MODEL_DIR)/../build/model
RUMUR := rumur --deadlock-detection stuck --threads 4
CC_FLAGS := -O2 -mcx16
TIME_LIMIT := 300

.PHONY: model counterexamples clean
.DELETE_ON_ERROR:

model: $(BUILD)/message.pass $(BUILD)/pipeline.pass $(BUILD)/message_no_withdraw.deadlock

$(BUILD):
	mkdir -p $@

# passing runs

$(BUILD)/%.pass: $(MODEL_DIR)/%.m | $(BUILD)
	$(RUMUR) -o $(BUILD)/$*.c $<
	cc $(CC_FLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep "states, " $(BUILD)/$*.log | tail -1 | tee $@

# variants that must fail with the given report

define failing_variant
$(BUILD)/$(1).c: $(MODEL_DIR)/$(2).m | $(BUILD)
	sed 's/^  $(3): true;/  $(3): false;/' $$< > $(BUILD)/$(1).m
	grep -q "^  $(3): false;" $(BUILD)/$(1).m
	$(RUMUR) -o $$@ $(BUILD)/$(1).m

$(BUILD)/$(1).$(4): $(BUILD)/$(1).c
	cc $(CC_FLAGS) -o $(BUILD)/$(1) $$< -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; test $$$$? -eq 1
	grep -A2 "error trace for" $(BUILD)/$(1).log | grep -E "$(5)" | sed 's/^\s*//' | tee $$@
	test -s $$@
endef

$(eval $(call failing_variant,message_no_withdraw,message,WITHDRAW,deadlock,deadlock))
$(eval $(call failing_variant,message_no_in_order,message,IN_ORDER,counterexample,final place|committed before|map no longer gives))
$(eval $(call failing_variant,message_no_oldest_fail,message,OLDEST_FAIL,counterexample,final place))
$(eval $(call failing_variant,message_no_chain,message,CHAIN_COMMIT,counterexample,committed before its requested pages passed))
$(eval $(call failing_variant,message_no_lost_once,message,LOST_ONCE,counterexample,a lost page is counted once))
$(eval $(call failing_variant,pipeline_no_recheck,pipeline,RECHECK,counterexample,sent to the spare out of page order))
$(eval $(call failing_variant,pipeline_no_gap,pipeline,GAP,counterexample,under the lpn of the word it replaced))

counterexamples: $(BUILD)/message_no_in_order.counterexample $(BUILD)/message_no_oldest_fail.counterexample \
                 $(BUILD)/message_no_chain.counterexample $(BUILD)/message_no_lost_once.counterexample \
                 $(BUILD)/pipeline_no_recheck.counterexample $(BUILD)/pipeline_no_gap.counterexample

clean:
	rm -rf $(BUILD)
