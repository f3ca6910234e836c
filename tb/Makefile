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

VERILATOR := verilator $(EXTRA) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
	--top-module bbm_tb

.PHONY: build run cases check-cases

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
