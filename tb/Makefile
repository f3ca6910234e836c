ROOT := $(abspath ..)
BUILD := $(ROOT)/build/tb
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

VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
	--top-module bbm_tb

.PHONY: build run channel channel-long cases check-cases

build: $(BUILD)/rtl/Vbbm_tb

$(BUILD)/rtl/Vbbm_tb: $(wildcard $(ROOT)/rtl/*/*.sv) $(ROOT)/rtl/files_top.f $(ROOT)/rtl/files_channel.f $(wildcard *.sv) files.f
	cd $(ROOT) && $(VERILATOR) -Mdir $(BUILD)/rtl -f rtl/files_top.f -f rtl/files_channel.f $(MODELS) -f tb/files.f

# runs from the project root, so that the bench finds tests/cases, and skips the simulator's report lines
run: build
	@cd $(ROOT) && fails=0; start=$$(date +%s.%N); \
	while read -r args; do \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
		$(BUILD)/rtl/Vbbm_tb $$args +period_ns=10 > $(BUILD)/$$name.log 2>&1 < /dev/null; \
		last=$$(grep -v '^- ' $(BUILD)/$$name.log | tail -n 1); \
		grep -h '^FIGURE' $(BUILD)/$$name.log; \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BUILD)/$$name.log; then echo "pass  $$name"; \
		else echo "FAIL  $$name: $$(grep -m 1 'BENCH FAIL\|Error' $(BUILD)/$$name.log)"; fails=$$((fails + 1)); fi; \
	done < tb/runs.txt; \
	echo "$$fails failing runs, $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	test $$fails -eq 0

cases:
	python3 $(ROOT)/model/reference.py write $(ROOT)/tests/cases

check-cases:
	python3 $(ROOT)/model/reference.py check $(ROOT)/tests/cases

# the partition's own bench, with bbm_channel as its dut
CHANNEL_BUILD ?= $(ROOT)/build/tb/channel
CHANNEL_MODELS := \
	$(SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CELLS)/sg13g2_udp.v \
	$(CELLS)/sg13g2_stdcell.v

$(CHANNEL_BUILD)/Vchan_tb: $(wildcard $(ROOT)/rtl/*/*.sv) $(ROOT)/rtl/files_channel.f $(wildcard *.sv) $(wildcard channel/*.sv) channel/files.f
	cd $(ROOT) && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
		--top-module chan_tb -Mdir $(CHANNEL_BUILD) -f rtl/files_channel.f $(CHANNEL_MODELS) -f tb/channel/files.f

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
