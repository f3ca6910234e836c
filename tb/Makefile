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

# each line is one run's plusargs, as listed in the verification chapter
RUNS := \
	+test=workload+seed=1 \
	+test=nocache+seed=2+fl_ps=10080 \
	+test=cache_fail+seed=3 \
	+test=refetch+seed=4 \
	+test=stages+seed=5+fl_ps=9930 \
	+test=withdraw+seed=6 \
	+test=double_fail+seed=7 \
	+test=silent_die+seed=8+fl_ps=10050 \
	+test=reset_core+seed=9 \
	+test=reset_fl+seed=10+fl_ps=9950 \
	+test=reset_mix+seed=11+fl_ps=10070

.PHONY: build run stub cases check-cases

build: $(BUILD)/rtl/Vbbm_tb

$(BUILD)/rtl/Vbbm_tb: $(wildcard $(ROOT)/rtl/*/*.sv) $(ROOT)/rtl/files_top.f $(ROOT)/rtl/files_channel.f $(wildcard *.sv) files.f
	cd $(ROOT) && $(VERILATOR) -Mdir $(BUILD)/rtl -f rtl/files_top.f -f rtl/files_channel.f $(MODELS) -f tb/files.f

# runs from the project root, so that the bench finds tests/cases, and skips the simulator's report lines
run: build
	@cd $(ROOT) && fails=0; start=$$(date +%s.%N); \
	for run in $(RUNS); do \
		args=$$(echo $$run | sed 's/+/ +/g'); \
		name=$$(echo $$run | sed 's/^+//; s/+/,/g'); \
		$(BUILD)/rtl/Vbbm_tb $$args +period_ns=10 > $(BUILD)/$$name.log 2>&1; \
		last=$$(grep -v '^- ' $(BUILD)/$$name.log | tail -n 1); \
		grep -h '^FIGURE' $(BUILD)/$$name.log; \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BUILD)/$$name.log; then echo "pass  $$name"; \
		else echo "FAIL  $$name: $$(grep -m 1 'BENCH FAIL\|Error' $(BUILD)/$$name.log)"; fails=$$((fails + 1)); fi; \
	done; \
	echo "$$fails failing runs, $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	test $$fails -eq 0

# the bench against a port-only top, which must fail
stub:
	cd $(ROOT) && $(VERILATOR) -Mdir $(BUILD)/stub rtl/common/bbm_pkg.sv $(BUILD)/bbm_top_stub.sv -f tb/files.f
	cd $(ROOT) && $(BUILD)/stub/Vbbm_tb +test=workload +period_ns=10 > $(BUILD)/stub.log 2>&1; grep -v '^- ' $(BUILD)/stub.log
	! grep -qx 'BENCH PASS' $(BUILD)/stub.log

cases:
	python3 $(ROOT)/model/reference.py write $(ROOT)/tests/cases

check-cases:
	python3 $(ROOT)/model/reference.py check $(ROOT)/tests/cases
