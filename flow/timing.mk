BUILD ?= build
STA ?= sta
OPENROAD ?= openroad
FLAT := $(BUILD)/flat

# netlists and parasitics of the flat runs, from the final stage, or with place the placed netlists alone
FLAT_STAGE ?= final
FLAT_CHANNEL_DIR ?= $(BUILD)/bbm_channel
FLAT_TOP_DIR ?= $(BUILD)/bbm_top
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

# clock targets of the requirements, in ns, which no command line may relax
override CORE_INSERTION_NS := 5.1
override CORE_SKEW_NS := 0.8
override FL_INSERTION_NS := 4.5
override FL_SKEW_NS := 0.6
override TRUNK_SPREAD_NS := 0.150
override GATED_SHARE_PCT := 75
# release bars of the flat run: setup in the functional mode at the slow corner, hold at the fast corner
override SETUP_BAR_NS := 0.25
override HOLD_BAR_NS := 0.020
slack_bars := SETUP_BAR_NS=$(SETUP_BAR_NS) HOLD_BAR_NS=$(HOLD_BAR_NS)

clock_bars := CORE_INSERTION_NS=$(CORE_INSERTION_NS) CORE_SKEW_NS=$(CORE_SKEW_NS) FL_INSERTION_NS=$(FL_INSERTION_NS) \
    FL_SKEW_NS=$(FL_SKEW_NS) TRUNK_SPREAD_NS=$(TRUNK_SPREAD_NS) GATED_SHARE_PCT=$(GATED_SHARE_PCT)

flat_sta := $(STA) -no_splash -threads 2 -exit
placed_netlists := $(FLAT)/place/bbm_channel.v $(FLAT)/place/bbm_top.v
placed_inputs := CHANNEL_NETLIST=$(FLAT)/place/bbm_channel.v TOP_NETLIST=$(FLAT)/place/bbm_top.v PARASITICS=none

# the inputs of one session, for the shell variable corner
ifeq ($(FLAT_STAGE),place)
flat_inputs := $(placed_inputs)
flat_needs := $(placed_netlists)
else
flat_inputs := CHANNEL_NETLIST=$(FLAT_CHANNEL_DIR)/$(FLAT_STAGE).v TOP_NETLIST=$(FLAT_TOP_DIR)/$(FLAT_STAGE).v PARASITICS=spef \
    CHANNEL_SPEF=$(FLAT_CHANNEL_DIR)/$(FLAT_STAGE).$$corner.spef TOP_SPEF=$(FLAT_TOP_DIR)/$(FLAT_STAGE).$$corner.spef
flat_needs :=
endif

.PHONY: flat-timing clock-tree clock-plan timing-selftest

# the placed netlists, written from each level's database
$(FLAT)/place/%.v: $(BUILD)/%/place.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(OPENROAD) -no_init -no_splash -exit /dev/stdin > $(@:.v=.log) 2>&1 || { cat $(@:.v=.log); rm -f $@; exit 1; }

# One sta session for each mode and corner, each of them run even when an earlier one fails.
flat-timing: $(flat_needs)
	@mkdir -p $(FLAT)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    start=$$(date +%s); \
	    $(flat_inputs) $(slack_bars) MODE=$$mode CORNER=$$corner REPORT=$(FLAT)/timing.$$mode.$$corner.rpt \
	        $(flat_sta) scripts/flat_timing.tcl > $(FLAT)/timing.$$mode.$$corner.log 2>&1 || status=1; \
	    cat $(FLAT)/timing.$$mode.$$corner.log; echo "($$(($$(date +%s) - start)) s)"; echo; \
	done; done; exit $$status

clock-tree: $(flat_needs)
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/trunk.rpt
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    start=$$(date +%s); \
	    $(flat_inputs) $(clock_bars) MODE=$$mode CORNER=$$corner REPORT=$(FLAT)/clock.$$mode.$$corner.rpt \
	        TRUNK_REPORT=$(FLAT)/trunk.$$mode.$$corner.rpt GATE_REPORT=$(FLAT)/gates.$$mode.$$corner.rpt \
	        $(flat_sta) scripts/clock_tree.tcl > $(FLAT)/clock.$$mode.$$corner.log 2>&1 || status=1; \
	    cat $(FLAT)/clock.$$mode.$$corner.log; echo "($$(($$(date +%s) - start)) s)"; echo; \
	    if [ -f $(FLAT)/trunk.$$mode.$$corner.rpt ]; then cat $(FLAT)/trunk.$$mode.$$corner.rpt >> $(FLAT)/trunk.rpt; echo >> $(FLAT)/trunk.rpt; \
	    else echo "no trunk plan from mode $$mode, corner $$corner" >> $(FLAT)/trunk.rpt; status=1; fi; \
	done; done; exit $$status

# The Clock trunk chapter's tables, written from the reports even when a session fails, so that a miss shows
# in them. Name the databases' run in PLAN_NOTE when they are not the flow's own.
CLOCK_PLAN := doc/clock_plan.inc
clock-plan:
	@status=0; $(MAKE) --no-print-directory clock-tree || status=1; \
	$(PYTHON) scripts/clock_plan.py --flat $(FLAT) --def $(FLAT_TOP_DIR)/$(FLAT_STAGE).def --out $(CLOCK_PLAN) \
	    $(if $(PLAN_NOTE),--note "$(PLAN_NOTE)") || status=1; \
	exit $$status

# A case passes when its session fails and its log holds the expected line.
flat_selftest := $(FLAT)/selftest
define expect_failure
	@echo "selftest $(1)"
	@corner=slow; if $(2) > $(flat_selftest)/$(1).log 2>&1; then \
	    echo "  passed, but a failure was expected"; exit 1; \
	elif grep -q "$(3)" $(flat_selftest)/$(1).log; then \
	    echo "  failed as expected: $$(grep -m 1 "$(3)" $(flat_selftest)/$(1).log)"; \
	else \
	    echo "  failed without the line '$(3)'"; tail -n 5 $(flat_selftest)/$(1).log; exit 1; \
	fi
endef

# The shortened bars fail for that reason alone only on netlists with a built tree, so run this with the final
# netlists once they exist. The tree check itself is fed the placed netlists.
flat_session := $(slack_bars) MODE=func CORNER=slow REPORT=$(flat_selftest)/session.rpt TRUNK_REPORT=$(flat_selftest)/trunk.rpt \
    GATE_REPORT=$(flat_selftest)/gates.rpt
timing-selftest: $(placed_netlists)
	@mkdir -p $(flat_selftest)
	$(call expect_failure,timing_missing_spef,$(flat_inputs) $(flat_session) TOP_SPEF=$(flat_selftest)/absent.spef PARASITICS=spef \
	    $(flat_sta) scripts/flat_timing.tcl,FAIL: missing input: .*absent.spef)
	$(call expect_failure,timing_unannotated,$(flat_inputs) $(flat_session) CHANNEL_SPEF=tests/cases/flat_clock_port_only.spef \
	    TOP_SPEF=tests/cases/flat_clock_port_only.spef PARASITICS=spef $(flat_sta) scripts/flat_timing.tcl,nets have no parasitics)
	$(call expect_failure,timing_partly_annotated,$(flat_inputs) $(flat_session) CHANNEL_SPEF=tests/cases/flat_clock_port_only.spef \
	    TOP_SPEF=tests/cases/flat_clock_port_only.spef PARASITICS=spef $(flat_sta) scripts/flat_timing.tcl,drivers have loads without parasitics)
	$(call expect_failure,timing_unmatched_sdc,$(flat_inputs) $(flat_session) SDC=tests/cases/flat_unmatched.sdc \
	    $(flat_sta) scripts/flat_timing.tcl,FAIL: read_sdc)
	$(call expect_failure,timing_negative_slack,$(flat_inputs) $(flat_session) SDC=tests/cases/flat_setup_squeeze.sdc \
	    $(flat_sta) scripts/flat_timing.tcl,negative setup slack)
	$(call expect_failure,timing_setup_bar,$(flat_inputs) $(flat_session) SETUP_BAR_NS=20.0 $(flat_sta) scripts/flat_timing.tcl,setup slack .* under the release bar of 20.0 ns)
	$(call expect_failure,clock_missing_spef,$(flat_inputs) $(clock_bars) $(flat_session) CHANNEL_SPEF=$(flat_selftest)/absent.spef \
	    PARASITICS=spef $(flat_sta) scripts/clock_tree.tcl,FAIL: missing input: .*absent.spef)
	$(call expect_failure,clock_no_tree,$(placed_inputs) $(clock_bars) $(flat_session) $(flat_sta) scripts/clock_tree.tcl,no clock tree: .* CLK_CORE sinks)
	$(call expect_failure,clock_core_insertion,$(flat_inputs) $(clock_bars) CORE_INSERTION_NS=0.1 $(flat_session) \
	    $(flat_sta) scripts/clock_tree.tcl,CLK_CORE insertion of all is .* over 0.100 ns)
	$(call expect_failure,clock_core_skew,$(flat_inputs) $(clock_bars) CORE_SKEW_NS=0.001 $(flat_session) \
	    $(flat_sta) scripts/clock_tree.tcl,CLK_CORE skew of all is .* over 0.001 ns)
	$(call expect_failure,clock_flash_insertion,$(flat_inputs) $(clock_bars) FL_INSERTION_NS=0.1 $(flat_session) \
	    $(flat_sta) scripts/clock_tree.tcl,CLK_FL insertion of all is .* over 0.100 ns)
	$(call expect_failure,clock_flash_skew,$(flat_inputs) $(clock_bars) FL_SKEW_NS=0.001 $(flat_session) \
	    $(flat_sta) scripts/clock_tree.tcl,CLK_FL skew of u_chan0 is .* over 0.001 ns)
	$(call expect_failure,clock_trunk_spread,$(flat_inputs) $(clock_bars) TRUNK_SPREAD_NS=0.001 $(flat_session) \
	    $(flat_sta) scripts/clock_tree.tcl,trunk spread of gates is .* over 0.001 ns)
	$(call expect_failure,clock_gated_share,$(flat_inputs) $(clock_bars) GATED_SHARE_PCT=99 $(flat_session) \
	    $(flat_sta) scripts/clock_tree.tcl,share of CLK_CORE registers behind a regional gate is .* under 99.0%)
	$(call expect_failure,clock_enable_setup,$(flat_inputs) $(clock_bars) $(flat_session) SDC=tests/cases/flat_setup_squeeze.sdc \
	    $(flat_sta) scripts/clock_tree.tcl,enable setup slack of u_clock_ctrl.* is -)
	$(call expect_failure,clock_enable_hold,$(flat_inputs) $(clock_bars) $(flat_session) SDC=tests/cases/flat_hold_squeeze.sdc \
	    $(flat_sta) scripts/clock_tree.tcl,enable hold slack of u_chan0/.* is -)
	$(call expect_failure,clock_path_slew,$(flat_inputs) $(clock_bars) $(flat_session) SDC=tests/cases/flat_clock_slew.sdc \
	    $(flat_sta) scripts/clock_tree.tcl,CLK_CORE slew of tree is .* over 0.010 ns)
	@echo "timing selftest: every case failed as expected"

# the flow's final parasitics and timing against sign-off's, from the sign-off run in SIGNOFF_OUT
SIGNOFF_OUT ?= $(BUILD)/signoff
CORRELATE := $(BUILD)/correlate
.PHONY: correlate
correlate:
	@mkdir -p $(CORRELATE)
	@status=0; for level in bbm_channel bbm_top; do \
	    views=; [ $$level = bbm_top ] && views="VIEWS=$(VIEWS)"; \
	    for session in "slow flow $(BUILD)/$$level/final.slow.spef" "fast flow $(BUILD)/$$level/final.fast.spef" \
	        "slow signoff $(SIGNOFF_OUT)/$$level/parasitics/slow_1p08V_125C.spef"; do \
	        set -- $$session; \
	        env DESIGN=$$level OUT=$(BUILD)/$$level $$views CORNER=$$1 SPEF=$$3 REPORT=$(CORRELATE)/$$level.$$2.$$1.tsv \
	            $(OPENROAD) -exit scripts/correlate.tcl > $(CORRELATE)/$$level.$$2.$$1.log 2>&1 \
	            || { tail -n 5 $(CORRELATE)/$$level.$$2.$$1.log; status=1; }; \
	    done; \
	    $(PYTHON) scripts/correlate.py --level $$level --flow-slow $(CORRELATE)/$$level.flow.slow.tsv \
	        --flow-fast $(CORRELATE)/$$level.flow.fast.tsv --signoff-slow $(CORRELATE)/$$level.signoff.slow.tsv \
	        --signoff-facts-slow $(SIGNOFF_OUT)/$$level/timing/func/slow_1p08V_125C/sta.tsv \
	        --signoff-facts-fast $(SIGNOFF_OUT)/$$level/timing/func/fast_1p32V_m40C/sta.tsv \
	        --out $(CORRELATE)/$$level.rst || status=1; \
	done; exit $$status
