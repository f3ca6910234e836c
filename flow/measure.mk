BUILD ?= build
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHANNEL ?= $(BUILD)/bbm_channel
TOP ?= $(BUILD)/bbm_top
MEASURE := $(BUILD)/measure
CASES := $(MEASURE)/cases

# the stage whose databases and GDS are measured; the utilization band applies to final only
STAGE ?= final

# the partition's level folder and the top's GDS that are measured
MEASURE_CHANNEL ?= $(CHANNEL)
MEASURE_TOP_GDS ?= $(TOP)/$(STAGE).gds

measure_layout = $(1) $(OPENROAD) -exit -no_init scripts/measure_layout.tcl
have_klayout = @test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL: no Python with the klayout module, set PYTHON_EXE"; exit 1; }

.PHONY: measure-layout measure-tm2 measure-selftest measure-die measure-cells measure-spares measure-hold measure-eco \
	measure-eco-cases

# release 1.1's goals: the top's die area and the placed cells of both levels without antenna diodes
MAX_DIE_UM2 ?= 6650000
MAX_CELLS ?= 92000
measure-die:
	TOP_DB=$(TOP)/$(STAGE).odb MAX_DIE_UM2=$(MAX_DIE_UM2) $(OPENROAD) -exit -no_init scripts/die_area.tcl

measure-cells:
	$(PYTHON) scripts/cell_census.py $(BUILD) --details --max $(MAX_CELLS)

# Every hold miss of the top's sign-off run must start at a PHY input, read from the files that the run left. The
# bad input must first fail on its one register miss and the good one pass, so that a reader that stopped finding
# misses cannot pass.
SIGNOFF_TOP ?= $(BUILD)/signoff/bbm_top
measure-hold:
	@mkdir -p $(CASES)
	$(call expect_fail,hold_register_miss,$(PYTHON) scripts/hold_misses.py tests/cases/hold_register_miss,FAIL: hold/func/slow_1p08V_125C: _15_/Q to _11_/D misses hold)
	$(call expect_fail,hold_missing_run,$(PYTHON) scripts/hold_misses.py $(CASES)/absent,FAIL: cannot read $(CASES)/absent/report.json)
	$(PYTHON) scripts/hold_misses.py tests/cases/hold_phy_only > $(CASES)/hold_phy_only.log
	$(PYTHON) scripts/hold_misses.py $(SIGNOFF_TOP)

# The misses that each level's ECO stage left after its rounds, which the stage passes on to the final stage, from
# eco.misses of each level. The cases come first: one miss, an unparsed line and a missing list must fail, and a
# build with none must pass.
measure-eco-cases:
	@mkdir -p $(CASES)
	$(call expect_fail,eco_misses_one,$(PYTHON) scripts/eco_misses.py tests/cases/eco_misses_one,FAIL: bbm_top: capacitance at place40917/X)
	$(call expect_fail,eco_misses_unparsed,$(PYTHON) scripts/eco_misses.py tests/cases/eco_misses_unparsed,eco_misses_unparsed/bbm_top/eco.misses:1: unparsed line)
	$(call expect_fail,eco_misses_absent,$(PYTHON) scripts/eco_misses.py $(CASES)/absent,FAIL: cannot read $(CASES)/absent/bbm_channel/eco.misses)
	$(PYTHON) scripts/eco_misses.py tests/cases/eco_misses_none > $(CASES)/eco_misses_none.log

measure-eco: measure-eco-cases
	$(PYTHON) scripts/eco_misses.py $(BUILD)

# every flop of each level within 150 um of a complete spare cluster, on the DEF that the final stage writes
measure-spares:
	@status=0; \
	$(PYTHON) scripts/spare_distance.py --def $(CHANNEL)/final.def --lef $(CELL_LEF) $(SRAM_LEFS) || status=1; \
	$(PYTHON) scripts/spare_distance.py --def $(TOP)/final.def --lef $(CELL_LEF) $(SRAM_LEFS) $(VIEWS)/bbm_channel.lef \
	    || status=1; \
	exit $$status

# Reset-domain crossings of both levels' RTL, the top read flat with its partitions. The bad input must first fail
# on its one crossing, so that a check which stopped finding crossings cannot pass.
.PHONY: measure-resets
reset_domains = $(PYTHON) scripts/reset_domains.py
measure-resets:
	@mkdir -p $(CASES)
	$(call expect_fail,reset_crossing,$(reset_domains) reset_crossing --files rtl/common/reset_sync.sv tests/cases/reset_crossing.sv --out $(CASES)/resets,FAULT: q <- launch: source asserted alone by rst_b_n)
	status=0; \
	$(reset_domains) bbm_channel --filelist $(CHANNEL_FILES) --out $(MEASURE)/resets || status=1; \
	$(reset_domains) bbm_top --filelist $(TOP_FILES) --filelist $(CHANNEL_FILES) --out $(MEASURE)/resets || status=1; \
	exit $$status

measure-layout:
	@mkdir -p $(MEASURE)
	$(call measure_layout,STAGE=$(STAGE) CHANNEL_DB=$(MEASURE_CHANNEL)/$(STAGE).odb TOP_DB=$(TOP)/$(STAGE).odb REPORT=$(MEASURE)/layout_$(STAGE).rpt)

# The partition routes below TopMetal2, so its file must hold TopMetal1 instead. The top's straps run over it,
# and the merged top GDS measures them against the partition's shapes.
measure-tm2:
	$(have_klayout)
	status=0; \
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(MEASURE_TOP_GDS) --top bbm_top --report $(MEASURE)/tm2_bbm_top.rpt || status=1; \
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(MEASURE_CHANNEL)/$(STAGE).gds --top bbm_channel --without-tm2 --report $(MEASURE)/tm2_bbm_channel.rpt || status=1; \
	exit $$status

# a run on a bad input must exit 1 and name its fault in the output
expect_fail = @echo "bad input $(1)"; $(2) > $(CASES)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -F -- '$(3)' $(CASES)/$(1).log; then \
	echo "FAIL: $(1) gave exit $$status, expected 1 with '$(3)'"; tail -n 20 $(CASES)/$(1).log; exit 1; fi

layout_case = $(OPENROAD) -exit -no_init tests/cases/layout_faults.tcl > $(CASES)/$(1).make.log 2>&1 || { tail -n 20 $(CASES)/$(1).make.log; exit 1; }

measure-selftest:
	$(have_klayout)
	@mkdir -p $(CASES)
	CASE=sparse IN=$(CHANNEL)/place.odb OUT=$(CASES)/sparse.odb $(call layout_case,sparse)
	CASE=wide_channel IN=$(TOP)/place.odb OUT=$(CASES)/wide_channel.odb $(call layout_case,wide_channel)
	CASE=ungated IN=$(TOP)/place.odb OUT=$(CASES)/ungated.odb $(call layout_case,ungated)
	CASE=missing_partition IN=$(TOP)/place.odb OUT=$(CASES)/missing_partition.odb $(call layout_case,missing_partition)
	$(KLAYOUT_PYTHON) tests/cases/tm2_pairs.py $(CASES)
	$(call expect_fail,sparse,$(call measure_layout,STAGE=final CHANNEL_DB=$(CASES)/sparse.odb TOP_DB=$(TOP)/place.odb REPORT=$(CASES)/sparse.rpt),FAIL: partition utilization)
	$(call expect_fail,wide_channel,$(call measure_layout,STAGE=place CHANNEL_DB=$(CHANNEL)/place.odb TOP_DB=$(CASES)/wide_channel.odb REPORT=$(CASES)/wide_channel.rpt),FAIL: channel between u_chan1 and u_chan2 is 60.00 um)
	$(call expect_fail,ungated,$(call measure_layout,STAGE=place CHANNEL_DB=$(CHANNEL)/place.odb TOP_DB=$(CASES)/ungated.odb REPORT=$(CASES)/ungated.rpt),of the CLK_CORE registers are behind a regional gate)
	$(call expect_fail,missing_partition,$(call measure_layout,STAGE=place CHANNEL_DB=$(CHANNEL)/place.odb TOP_DB=$(CASES)/missing_partition.odb REPORT=$(CASES)/missing_partition.rpt),not u_chan0 to u_chan3)
	$(call expect_fail,missing_database,$(call measure_layout,STAGE=place CHANNEL_DB=$(CASES)/absent.odb TOP_DB=$(TOP)/place.odb REPORT=$(CASES)/missing_database.rpt),FAIL: cannot read $(CASES)/absent.odb)
	$(call expect_fail,tm2_4um,$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(CASES)/tm2_straps_4um.gds --report $(CASES)/tm2_4um.rpt,FAIL: TopMetal2 4.000 um from a wide part over 60.0 um)
	$(call expect_fail,tm2_none,$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(CASES)/tm2_none.gds --report $(CASES)/tm2_none.rpt,has no TopMetal2 shape)
	$(call expect_fail,tm2_missing,$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(CASES)/absent.gds --report $(CASES)/tm2_missing.rpt,FAIL: cannot read $(CASES)/absent.gds)
	@mkdir -p $(CASES)/census/bbm_channel $(CASES)/census/bbm_top
	@printf 'route 3\neco1 0\n' > $(CASES)/census/bbm_channel/eco.rounds
	$(call expect_fail,census_no_round_chosen,$(PYTHON) scripts/cell_census.py $(CASES)/census,names no chosen round)
	@mkdir -p $(CASES)/census_databases/bbm_channel
	@printf 'route 3\neco1 0 chosen\n' > $(CASES)/census_databases/bbm_channel/eco.rounds
	$(call expect_fail,census_missing_database,$(PYTHON) scripts/cell_census.py $(CASES)/census_databases,synth.odb is missing)
	$(call expect_fail,die_over,TOP_DB=$(TOP)/place.odb MAX_DIE_UM2=1000000 $(OPENROAD) -exit -no_init scripts/die_area.tcl,is over 1000000 um2)
	$(call expect_fail,die_missing,TOP_DB=$(CASES)/absent.odb $(OPENROAD) -exit -no_init scripts/die_area.tcl,FAIL: cannot read)
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(CASES)/tm2_straps_5um.gds --report $(CASES)/tm2_5um.rpt > $(CASES)/tm2_5um.log
	@grep -q -F "FIGURE tm2_straps_5um_tm2_br_violations 0" $(CASES)/tm2_5um.log
	@echo "measure-selftest: every bad input failed on its fault, and the straps 5 um apart passed"
