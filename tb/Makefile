ROOT := $(abspath ..)
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

MODELS := \
	$(SRAM)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CELLS)/sg13g2_udp.v \
	$(CELLS)/sg13g2_stdcell.v

BUILD := $(ROOT)/build/tb
RTL_SOURCES := $(wildcard $(ROOT)/rtl/*/*.sv) $(ROOT)/rtl/files_channel.f

JOBS ?= 4
VERILATOR := verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
	--top-module bbm_tb

.PHONY: build build-pages-1 run channel channel-long cases check-cases

build: $(BUILD)/rtl/Vbbm_tb

$(BUILD)/rtl/Vbbm_tb: $(RTL_SOURCES) $(ROOT)/rtl/files_top.f $(wildcard *.sv) files.f
	mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) -Mdir $(BUILD)/rtl -f rtl/files_top.f -f rtl/files_channel.f $(MODELS) -f tb/files.f

# A second build with one tracker entry a die (PAGES_PER_DIE = 1), for the runs of tb/runs_pages_1.txt. It
# reads a copy of the package and of the file lists in its own folder, so rtl/ keeps the default size.
PAGES_1 := $(BUILD)/pages_1

build-pages-1: $(PAGES_1)/rtl/Vbbm_tb

$(PAGES_1)/rtl/Vbbm_tb: $(RTL_SOURCES) $(ROOT)/rtl/files_top.f $(wildcard *.sv) files.f
	mkdir -p $(PAGES_1)
	sed 's/PAGES_PER_DIE = [0-9]*;/PAGES_PER_DIE = 1;/' $(ROOT)/rtl/common/bbm_pkg.sv > $(PAGES_1)/bbm_pkg.sv
	grep -q 'PAGES_PER_DIE = 1;' $(PAGES_1)/bbm_pkg.sv
	sed 's|rtl/common/bbm_pkg.sv|$(PAGES_1)/bbm_pkg.sv|' $(ROOT)/rtl/files_top.f > $(PAGES_1)/files_top.f
	sed 's|rtl/common/bbm_pkg.sv|$(PAGES_1)/bbm_pkg.sv|' $(ROOT)/rtl/files_channel.f > $(PAGES_1)/files_channel.f
	grep -q '$(PAGES_1)/bbm_pkg.sv' $(PAGES_1)/files_top.f
	grep -q '$(PAGES_1)/bbm_pkg.sv' $(PAGES_1)/files_channel.f
	cd $(ROOT) && $(VERILATOR) -Mdir $(PAGES_1)/rtl -f $(PAGES_1)/files_top.f -f $(PAGES_1)/files_channel.f $(MODELS) \
		-f tb/files.f

# Each list runs with its own build, whose folder also takes the logs. The runs start from the project
# root, so that the bench finds tests/cases, and the simulator's report lines are skipped.
RUN_LISTS := tb/runs.txt:$(BUILD) tb/runs_pages_1.txt:$(PAGES_1)

run: build build-pages-1
	@cd $(ROOT) && fails=0; start=$$(date +%s.%N); \
	for pair in $(RUN_LISTS); do \
		list=$${pair%%:*}; \
		folder=$${pair#*:}; \
		while read -r args; do \
			name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
			$$folder/rtl/Vbbm_tb $$args +period_ns=10 > $$folder/$$name.log 2>&1 < /dev/null; \
			last=$$(grep -v '^- ' $$folder/$$name.log | tail -n 1); \
			grep -h '^FIGURE' $$folder/$$name.log; \
			if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$folder/$$name.log; then echo "pass  $$name"; \
			else echo "FAIL  $$name: $$(grep -m 1 'BENCH FAIL\|Error' $$folder/$$name.log)"; fails=$$((fails + 1)); fi; \
		done < $$list; \
	done; \
	echo "$$fails failing runs, $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	test $$fails -eq 0

cases:
	python3 $(ROOT)/model/reference.py write $(ROOT)/tests/cases

check-cases:
	python3 $(ROOT)/model/reference.py check $(ROOT)/tests/cases

# the partition's own bench, with bbm_channel as its dut, from RTL or from a netlist with the kit's cell
# models (NETLIST=build/bbm_channel/final.v, from the project root)
CHANNEL_MODELS := \
	$(SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CELLS)/sg13g2_udp.v \
	$(CELLS)/sg13g2_stdcell.v

NETLIST ?=
ifeq ($(NETLIST),)
CHANNEL_BUILD ?= $(BUILD)/channel
CHANNEL_DESIGN := $(RTL_SOURCES)
CHANNEL_SOURCES := -f rtl/files_channel.f
else
CELL_MODELS ?= delayed
CHANNEL_BUILD ?= $(BUILD)/channel_$(subst /,_,$(basename $(NETLIST)))$(if $(filter verilator,$(CELL_MODELS)),_verilator)
# the netlist may also be given by an absolute path, such as a release build's
CHANNEL_DESIGN := $(if $(filter /%,$(NETLIST)),,$(ROOT)/)$(NETLIST) $(CHANNEL_BUILD)/cells/sg13g2_stdcell.v
CHANNEL_SOURCES := $(NETLIST)
CHANNEL_MODELS := $(filter-out $(CELLS)/%,$(CHANNEL_MODELS)) $(CHANNEL_BUILD)/cells/sg13g2_udp.v \
	$(CHANNEL_BUILD)/cells/sg13g2_stdcell.v

ifeq ($(CELL_MODELS),delayed)
# The cell models are sim/cell_models.py's copy, whose flop outputs change 100 ps after the edge, so that no
# flop behind the clock tree and no bench process sees a new value at its own edge. Verilator drives the
# delayed pins of the kit's setuphold checks but not those of recrem, so every flop with a reset would stay
# in reset. The copy therefore drives delayed_RESET_B from its pin, except in the flop with a set, where a
# setuphold between the two already drives it.
$(CHANNEL_BUILD)/cells/sg13g2_stdcell.v: $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v $(ROOT)/sim/cell_models.py
	python3 $(ROOT)/sim/cell_models.py $(dir $@)
	sed -E -i '/delayed_SET_B/!s/^([[:space:]]*)wire .*\bdelayed_RESET_B\b.*;/&\n\1assign delayed_RESET_B = RESET_B;/' $@
	grep -q 'assign delayed_RESET_B' $@
else ifeq ($(CELL_MODELS),verilator)
# CELL_MODELS=verilator reads the copy whose flops are nonblocking always blocks, which Verilator runs far
# faster, and which drives every delayed pin itself. It has no flop with both set and reset.
$(CHANNEL_BUILD)/cells/sg13g2_stdcell.v: $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v $(ROOT)/sim/cell_models.py
	python3 $(ROOT)/sim/cell_models.py --verilator $(dir $@)
else
$(error CELL_MODELS=$(CELL_MODELS): the cell models are delayed or verilator)
endif

$(CHANNEL_BUILD)/cells/sg13g2_udp.v: $(CHANNEL_BUILD)/cells/sg13g2_stdcell.v
endif

$(CHANNEL_BUILD)/Vchan_tb: $(CHANNEL_DESIGN) $(wildcard *.sv) $(wildcard channel/*.sv) channel/files.f
	mkdir -p $(CHANNEL_BUILD)
	cd $(ROOT) && verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
		--top-module chan_tb -Mdir $(CHANNEL_BUILD) $(CHANNEL_SOURCES) $(CHANNEL_MODELS) -f tb/channel/files.f

CHANNEL_RUNS := tb/channel/runs.txt
CHANNEL_EXTRA :=

channel: $(CHANNEL_BUILD)/Vchan_tb
	@cd $(ROOT) && fails=0; start=$$(date +%s.%N); \
	while read -r args; do \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
		$(CHANNEL_BUILD)/Vchan_tb $$args +period_ns=10 $(CHANNEL_EXTRA) > $(CHANNEL_BUILD)/$$name.log 2>&1 < /dev/null; \
		last=$$(grep -v '^- ' $(CHANNEL_BUILD)/$$name.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(CHANNEL_BUILD)/$$name.log; then echo "pass  $$name"; \
		else echo "FAIL  $$name: $$(grep -m 1 'BENCH FAIL\|Error' $(CHANNEL_BUILD)/$$name.log)"; fails=$$((fails + 1)); fi; \
	done < $(CHANNEL_RUNS); \
	echo "$$fails failing runs, $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	test $$fails -eq 0

# long runs outside sign-off, with a watchdog for 180 ms of simulated time
channel-long:
	$(MAKE) channel CHANNEL_RUNS=tb/channel/long_runs.txt CHANNEL_EXTRA=+watchdog_us=200000
