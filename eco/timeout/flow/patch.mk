# Release 1.3: the functional ECO of the partition's time-out count on release 1.2's routed partition. rtl/ and
# the stages above stay as release 1.2 built them; the patched RTL is a copy under the build folder, and the ECO
# stage writes a level folder of its own, whose database, netlist, GDS, parasitics and views the ECO's sign-off
# configurations, the hand-off and the top's GDS merge read. The top's own stages keep release 1.2's views.
ECO := timeout
ECO_COPY := $(BUILD)/eco/$(ECO)
ECO_CHANNEL := $(BUILD)/bbm_channel_$(ECO)
ECO_VIEWS := $(ECO_CHANNEL)/abstract
ECO_CHANNEL_FILES := $(ECO_COPY)/rtl/files_channel.f
ECO_TOP := $(BUILD)/bbm_top_$(ECO)
ECO_TOP_GDS := $(ECO_TOP)/final.gds

# The copy is made whenever make reads this file, since the stamps below hash its files. A patch that does not
# apply stops make here.
eco_copy_error := $(shell $(PYTHON) scripts/eco_copy.py --eco $(ECO) --out $(ECO_COPY) 2>&1 >/dev/null)
$(if $(eco_copy_error),$(error $(eco_copy_error)))

eco_libs := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach name,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)

$(call stamp,$(ECO_CHANNEL)/synth.stamp,$(ECO_CHANNEL_FILES) $(call sources,$(ECO_CHANNEL_FILES)) flow/synth.tcl $(common))
$(call stamp,$(ECO_CHANNEL)/patch.stamp,$(ECO_CHANNEL)/synth.stamp $(CHANNEL)/final.stamp eco/$(ECO)/registers scripts/eco_cone.py flow/patch.tcl flow/patch_lock.tcl flow/extract.tcl flow/parasitics.tcl flow/scan.tcl constraints/bbm_channel.func.sdc flow/bbm_channel/func.sdc.tcl $(common) THREADS=$(THREADS))
$(call stamp,$(ECO_CHANNEL)/eco.stamp,$(ECO_CHANNEL)/patch.stamp flow/patch_rounds.py flow/patch_round.tcl flow/patch_lock.tcl flow/eco_rounds.py flow/eco.tcl flow/extract.tcl flow/parasitics.tcl flow/scan.tcl constraints/bbm_channel.func.sdc flow/bbm_channel/func.sdc.tcl $(common) THREADS=$(THREADS))
$(call stamp,$(ECO_CHANNEL)/final.stamp,$(ECO_CHANNEL)/eco.stamp flow/final.tcl flow/parasitics.tcl scripts/def_to_gds.py constraints/bbm_channel.func.sdc flow/bbm_channel/func.sdc.tcl $(common))
$(call stamp,$(ECO_VIEWS)/abstract.stamp,$(ECO_CHANNEL)/final.stamp flow/abstract.tcl flow/parasitics.tcl constraints/bbm_channel.func.sdc $(common))
$(call stamp,$(ECO_TOP)/merge.stamp,$(TOP)/final.stamp $(ECO_CHANNEL)/final.stamp $(ECO_VIEWS)/abstract.stamp scripts/def_to_gds.py)

eco_env := DESIGN=bbm_channel OUT=$(ECO_CHANNEL) START_CELLS=$(ECO_CHANNEL)/start.cells

.PHONY: eco-synth eco-patch eco-final eco-abstract eco-gds
eco-synth: $(ECO_CHANNEL)/synth.v
eco-patch: $(ECO_CHANNEL)/patch.odb
eco-final: $(ECO_CHANNEL)/final.odb
eco-abstract: $(ECO_VIEWS)/bbm_channel.lef
eco-gds: $(ECO_TOP_GDS)

# the patched RTL's netlist, which is the ECO configuration's files.synth
$(ECO_CHANNEL)/synth.v: $(ECO_CHANNEL)/synth.stamp
	$(call run,$(ECO_CHANNEL)/synth.log,$(eco_env) FILELISTS="$(ECO_CHANNEL_FILES)" BLACKBOXES= $(YOSYS) -c flow/synth.tcl)

# the changed registers' cones into release 1.2's final partition, which is read and never written, then the
# patch's own extraction
$(ECO_CHANNEL)/patch.odb: $(ECO_CHANNEL)/patch.stamp | $(ECO_CHANNEL)/synth.v $(CHANNEL)/final.odb
	$(call run,$(ECO_CHANNEL)/cone.log,$(PYTHON) scripts/eco_cone.py --synth $(ECO_CHANNEL)/synth.v --liberty $(eco_libs) \
		--registers eco/$(ECO)/registers --out $(ECO_CHANNEL)/cone.tcl)
	$(call run,$(ECO_CHANNEL)/patch.log,$(eco_env) START=$(CHANNEL)/final.odb CONE=$(ECO_CHANNEL)/cone.tcl \
		PATCH_PREFIX=$(ECO)_eco_ PATCH_REPORT=$(ECO_CHANNEL)/patch.cells THREADS=$(THREADS) $(OPENROAD) -exit flow/patch.tcl)
	$(call run,$(ECO_CHANNEL)/patch_extract.log,$(eco_env) STAGE=patch $(OPENROAD) -exit flow/extract.tcl)

$(ECO_CHANNEL)/eco.odb: $(ECO_CHANNEL)/eco.stamp | $(ECO_CHANNEL)/patch.odb
	$(call run,$(ECO_CHANNEL)/eco.log,$(eco_env) THREADS=$(THREADS) OPENROAD=$(OPENROAD) $(PYTHON) flow/patch_rounds.py)

# the scan chains are release 1.2's, since the patch moves no flop
$(ECO_CHANNEL)/final.odb: $(ECO_CHANNEL)/final.stamp | $(ECO_CHANNEL)/eco.odb
	$(call run,$(ECO_CHANNEL)/final.log,$(eco_env) $(OPENROAD) -exit flow/final.tcl)
	$(call run,$(ECO_CHANNEL)/gds.log,$(PYTHON_EXE) scripts/def_to_gds.py --def $(ECO_CHANNEL)/final.def --top bbm_channel \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --map $(LAYER_MAP) \
		--prefix bbm_channel_ --out $(ECO_CHANNEL)/final.gds)
	cp $(CHANNEL)/scan.chains $(ECO_CHANNEL)/scan.chains

$(ECO_VIEWS)/bbm_channel.lef: $(ECO_VIEWS)/abstract.stamp | $(ECO_CHANNEL)/final.odb
	$(call run,$(ECO_VIEWS)/slow.log,$(eco_env) VIEWS=$(ECO_VIEWS) STAGE=final CORNER=slow $(OPENROAD) -exit flow/abstract.tcl)
	$(call run,$(ECO_VIEWS)/typ.log,$(eco_env) VIEWS=$(ECO_VIEWS) STAGE=final CORNER=typ $(OPENROAD) -exit flow/abstract.tcl)
	$(call run,$(ECO_VIEWS)/fast.log,$(eco_env) VIEWS=$(ECO_VIEWS) STAGE=final CORNER=fast $(OPENROAD) -exit flow/abstract.tcl)

# release 1.2's top layout with the patched partition's GDS in place of its abstract
$(ECO_TOP_GDS): $(ECO_TOP)/merge.stamp | $(TOP)/final.odb $(ECO_CHANNEL)/final.odb $(ECO_VIEWS)/bbm_channel.lef
	$(call run,$(ECO_TOP)/gds.log,$(PYTHON_EXE) scripts/def_to_gds.py --def $(TOP)/final.def --top bbm_top \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(ECO_VIEWS)/bbm_channel.lef \
		--gds $(ECO_CHANNEL)/final.gds $(CELL_GDS) $(SRAM_GDS) --map $(LAYER_MAP) --out $(ECO_TOP_GDS))

# the ECO's partition view has release 1.2's pins and obstructions, so that the top's layout stands unchanged
.PHONY: eco-lef-compare eco-lef-selftest
eco-lef-compare: $(ECO_VIEWS)/bbm_channel.lef
	$(PYTHON) scripts/compare_lef.py $(VIEWS)/bbm_channel.lef $(ECO_VIEWS)/bbm_channel.lef

# a view with one pin moved by 0.1 um must fail
eco-lef-selftest:
	@mkdir -p $(CASES)
	$(PYTHON) -c "import re,sys; t=open(sys.argv[1]).read(); m=re.search(r'(PIN \S+.*?RECT\s+)([0-9.]+)', t, re.S); \
		open(sys.argv[2], 'w').write(t[:m.start(2)] + str(float(m.group(2)) + 0.1) + t[m.end(2):])" \
		$(VIEWS)/bbm_channel.lef $(CASES)/moved_pin.lef
	$(call expect_fail,moved_pin,$(PYTHON) scripts/compare_lef.py $(VIEWS)/bbm_channel.lef $(CASES)/moved_pin.lef,FAIL: 1 differences)
	$(call expect_fail,missing_view,$(PYTHON) scripts/compare_lef.py $(VIEWS)/bbm_channel.lef $(CASES)/absent.lef,FAIL: cannot read)
	@echo "eco-lef-selftest: the moved pin and the missing view failed"
