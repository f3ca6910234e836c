ROOT := $(abspath ..)
BUILD := $(ROOT)/build/sim
PYTHON ?= python3
JOBS ?= 3
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# the netlists that the gate-level targets read: final, or an earlier stage while the flow is under way
STAGE ?= final
CHANNEL_DIR ?= build/bbm_channel

SRAM_MODELS := \
	$(SRAM)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

RTL_SOURCES := $(wildcard $(ROOT)/rtl/*/*.sv) $(ROOT)/rtl/files_top.f $(ROOT)/rtl/files_channel.f

.PHONY: all latency gates reset-x reset-x-gates scan-shift selftest

all: latency gates reset-x

# redirect latency
# The monitor reaches inside the design, so it is built into a copy of the bench here and kept out of
# tb/files.f, which the sign-off bench and its netlist runs read.
LATENCY_BAR ?= 14

$(BUILD)/latency/Vbbm_tb: $(RTL_SOURCES) $(wildcard $(ROOT)/tb/*.sv) $(ROOT)/tb/files.f
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--timescale 1ns/1ps --top-module bbm_tb -Mdir $(BUILD)/latency \
		-f rtl/files_top.f -f rtl/files_channel.f $(SRAM_MODELS) $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v \
		-f tb/files.f tb/latency_monitor.sv > $(BUILD)/latency.build.log 2>&1 \
		|| { tail -n 30 $(BUILD)/latency.build.log; exit 1; }

latency: $(BUILD)/latency/Vbbm_tb
	cd $(ROOT) && $(PYTHON) sim/latency_runs.py --binary $< --runs tb/runs.txt --logs $(BUILD)/latency \
		--jobs $(JOBS) +latency_bar=$(LATENCY_BAR)

# clock gate rules and partition busy
# The probes are bound into the gate cells and the partitions, so they too stay out of tb/files.f.
GATE_CHECKS := tb/gate_probe.sv tb/busy_check.sv tb/busy_bind.sv tb/gate_check.sv

$(BUILD)/gates/Vbbm_tb: $(RTL_SOURCES) $(wildcard $(ROOT)/tb/*.sv) $(ROOT)/tb/files.f
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--timescale 1ns/1ps --top-module bbm_tb -Mdir $(BUILD)/gates \
		-f rtl/files_top.f -f rtl/files_channel.f $(SRAM_MODELS) $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v \
		-f tb/files.f $(GATE_CHECKS) > $(BUILD)/gates.build.log 2>&1 \
		|| { tail -n 30 $(BUILD)/gates.build.log; exit 1; }

gates: $(BUILD)/gates/Vbbm_tb
	cd $(ROOT) && $(PYTHON) sim/gate_runs.py --binary $< --runs tb/runs.txt --logs $(BUILD)/gates_logs --jobs $(JOBS)

# the same bench with every gate held open, for the self-test
$(BUILD)/gates_open/Vbbm_tb: $(RTL_SOURCES) $(wildcard $(ROOT)/tb/*.sv) $(ROOT)/tb/files.f $(ROOT)/tests/cases/clock_gate_always_open.sv
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--timescale 1ns/1ps --top-module bbm_tb -Mdir $(BUILD)/gates_open \
		$$(cat rtl/files_top.f rtl/files_channel.f | sed 's|rtl/common/clock_gate.sv|tests/cases/clock_gate_always_open.sv|') \
		$(SRAM_MODELS) $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v \
		-f tb/files.f $(GATE_CHECKS) > $(BUILD)/gates_open.build.log 2>&1 \
		|| { tail -n 30 $(BUILD)/gates_open.build.log; exit 1; }

# four-state reset simulation of bbm_top
reset-x:
	cd $(ROOT) && $(PYTHON) sim/reset_x.py --rtl --work $(BUILD)/reset_x_rtl

reset-x-gates:
	cd $(ROOT) && $(PYTHON) sim/reset_x.py --netlist build/bbm_top/$(STAGE).v --netlist $(CHANNEL_DIR)/$(STAGE).v \
		--work $(BUILD)/reset_x_$(STAGE)

# scan shift through every chain of one level
# The partitions' chains pass through the top as scan_in[16 + 16c] to scan_in[31 + 16c].
SCAN_bbm_channel := --netlist $(CHANNEL_DIR)/$(STAGE).v --chains $(CHANNEL_DIR)/scan.chains \
	--hold rst_core_n=1 --hold rst_fl_n=1
SCAN_bbm_top := --netlist build/bbm_top/$(STAGE).v --netlist $(CHANNEL_DIR)/$(STAGE).v \
	--chains build/bbm_top/scan.chains \
	--partition u_chan0=16:$(CHANNEL_DIR)/scan.chains --partition u_chan1=32:$(CHANNEL_DIR)/scan.chains \
	--partition u_chan2=48:$(CHANNEL_DIR)/scan.chains --partition u_chan3=64:$(CHANNEL_DIR)/scan.chains \
	--hold rst_core_n=1 --hold rst_fl_n=1 --hold presetn=1

scan-shift:
	@test -n "$(SCAN_$(DESIGN))" || { echo "scan-shift: DESIGN must be bbm_channel or bbm_top"; exit 1; }
	cd $(ROOT) && $(PYTHON) sim/scan_shift.py --top $(DESIGN) $(SCAN_$(DESIGN)) --work $(BUILD)/scan_$(DESIGN)_$(STAGE)

# each check once on a bad input, where it must fail for the reason given
expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -n 4; \
	if [ $$status -eq 0 ] || ! echo "$$out" | grep -q '$(2)'; then echo "selftest: $(3) was not caught"; exit 1; fi; \
	echo "selftest: $(3) caught"

TINY := --top scan_tiny --hold rst_n=1

selftest: $(BUILD)/latency/Vbbm_tb $(BUILD)/gates_open/Vbbm_tb
	@cd $(ROOT) && $(call expect_fail,$(PYTHON) sim/latency_runs.py --binary $< --runs tb/runs.txt \
		--logs $(BUILD)/latency_bad --only "+test=cache_fail +seed=3" +latency_bar=10,12 cycles from status to redirect. over 10,a latency bar of 10 cycles)
	@cd $(ROOT) && $(call expect_fail,$(PYTHON) sim/gate_runs.py --binary $(BUILD)/gates_open/Vbbm_tb --runs tb/runs.txt \
		--logs $(BUILD)/gates_open_logs --only "+test=workload +seed=1",open while the block is idle,every clock gate held open)
	@cd $(ROOT) && $(call expect_fail,$(PYTHON) sim/reset_x.py --rtl \
		--replace rtl/common/reset_sync.sv=tests/cases/reset_sync_without_reset.sv --work $(BUILD)/reset_x_bad,RESET-X ERROR dma_ready,a reset synchronizer without its clear)
	@cd $(ROOT) && $(PYTHON) sim/scan_shift.py $(TINY) --netlist tests/cases/scan_shift_tiny.v \
		--chains tests/cases/scan_shift_tiny.chains --work $(BUILD)/scan_tiny
	@cd $(ROOT) && $(call expect_fail,$(PYTHON) sim/scan_shift.py $(TINY) --netlist tests/cases/scan_shift_tiny.v \
		--chains tests/cases/scan_shift_tiny_short.chains --work $(BUILD)/scan_tiny_short,chain 0 listed with length 2 shifts as a chain of 3,a chain listed one flop short)
	@cd $(ROOT) && $(call expect_fail,$(PYTHON) sim/scan_shift.py $(TINY) --netlist tests/cases/scan_shift_tiny_broken.v \
		--chains tests/cases/scan_shift_tiny.chains --work $(BUILD)/scan_tiny_broken,chain 0 listed with length 3 follows no chain length,a chain cut at its second flop)
	@cd $(ROOT) && $(call expect_fail,$(PYTHON) sim/scan_shift.py $(TINY) --netlist tests/cases/scan_shift_tiny_takes_d.v \
		--chains tests/cases/scan_shift_tiny_takes_d.chains --work $(BUILD)/scan_tiny_takes_d,chain 0 listed with length 4 follows no chain length,a synchronizer first stage that loads D in shift)
