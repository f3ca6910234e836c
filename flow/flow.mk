PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

PYTHON_EXE ?= python3
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
	RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS := $(foreach name,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(name).lef)
SRAM_GDS := $(foreach name,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(name).gds)
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# routing threads, fixed so that runs repeat exactly
THREADS ?= 8

CHANNEL := $(BUILD)/bbm_channel
TOP := $(BUILD)/bbm_top

# The top is synthesized and placed on the plan's views, whose clock pins are characterized at estimated slews. Its
# first tree (PINTREE) gives each pin's slew, the final views are characterized at those, and the top is built
# again from the tree onward on them.
PLAN_VIEWS := $(CHANNEL)/abstract_plan
PINTREE := $(TOP)/pintree
VIEWS := $(CHANNEL)/abstract

sources = $(shell grep -v '^[[:space:]]*$$' $(1))

# A stage's stamp holds the hash of its scripts, settings and inputs, its upstream stage's stamp among them. make
# computes every stamp when it reads this file, and a stamp file changes only with its hash.
stamp = $(eval stamp_error := $(shell $(PYTHON) flow/stamp.py $(1) $(2)))$(if $(stamp_error),$(error $(stamp_error)))

common := flow/kit.tcl flow/common.tcl
$(call stamp,$(CHANNEL)/synth.stamp,$(CHANNEL_FILES) $(call sources,$(CHANNEL_FILES)) flow/synth.tcl flow/link.tcl $(common))
$(call stamp,$(CHANNEL)/floorplan.stamp,$(CHANNEL)/synth.stamp flow/bbm_channel/floorplan.tcl constraints/bbm_channel.func.sdc flow/bbm_channel/func.sdc.tcl $(common) CHANNEL_HEIGHT=$(CHANNEL_HEIGHT) WEST_CHANNEL=$(WEST_CHANNEL))
$(call stamp,$(CHANNEL)/place.stamp,$(CHANNEL)/floorplan.stamp flow/place.tcl flow/spares.tcl flow/scan.tcl constraints/bbm_channel.func.sdc flow/bbm_channel/func.sdc.tcl $(common) PLACE_DENSITY=$(CHANNEL_DENSITY))
$(call stamp,$(CHANNEL)/cts.stamp,$(CHANNEL)/place.stamp flow/cts.tcl flow/scan.tcl constraints/bbm_channel.func.sdc flow/bbm_channel/func.sdc.tcl $(common))
$(call stamp,$(CHANNEL)/route.stamp,$(CHANNEL)/cts.stamp flow/route.tcl flow/scan.tcl constraints/bbm_channel.func.sdc flow/bbm_channel/func.sdc.tcl $(common) THREADS=$(THREADS))
$(call stamp,$(CHANNEL)/eco.stamp,$(CHANNEL)/route.stamp flow/extract.tcl flow/eco.tcl $(wildcard flow/bbm_channel/eco.tcl) flow/eco_rounds.py flow/parasitics.tcl flow/scan.tcl constraints/bbm_channel.func.sdc flow/bbm_channel/func.sdc.tcl $(common) THREADS=$(THREADS))
$(call stamp,$(CHANNEL)/final.stamp,$(CHANNEL)/eco.stamp flow/final.tcl flow/parasitics.tcl scripts/def_to_gds.py constraints/bbm_channel.func.sdc flow/bbm_channel/func.sdc.tcl $(common))
$(call stamp,$(PLAN_VIEWS)/abstract.stamp,$(CHANNEL)/$(ABSTRACT_STAGE).stamp flow/abstract.tcl flow/parasitics.tcl constraints/bbm_channel.func.sdc $(common) ABSTRACT_STAGE=$(ABSTRACT_STAGE))
$(call stamp,$(TOP)/synth.stamp,$(PLAN_VIEWS)/abstract.stamp $(TOP_FILES) $(call sources,$(TOP_FILES)) $(call sources,$(CHANNEL_FILES)) flow/synth.tcl flow/link.tcl $(common))
$(call stamp,$(TOP)/floorplan.stamp,$(TOP)/synth.stamp flow/bbm_top/floorplan.tcl scripts/feed_points.tcl constraints/bbm_top.func.sdc flow/bbm_top/func.sdc.tcl $(common) TOP_WIDTH=$(TOP_WIDTH) CHANNEL_HEIGHT=$(CHANNEL_HEIGHT) NORTH_REGION=$(NORTH_REGION))
$(call stamp,$(TOP)/place.stamp,$(TOP)/floorplan.stamp flow/place.tcl flow/spares.tcl flow/scan.tcl constraints/bbm_top.func.sdc flow/bbm_top/func.sdc.tcl $(common) PLACE_DENSITY=$(TOP_DENSITY))
$(call stamp,$(PINTREE)/cts.stamp,$(TOP)/place.stamp flow/cts.tcl flow/bbm_top/trunk.tcl flow/scan.tcl flow/pin_slews.tcl constraints/bbm_top.func.sdc flow/bbm_top/func.sdc.tcl $(common))
$(call stamp,$(VIEWS)/abstract.stamp,$(PINTREE)/cts.stamp flow/abstract.tcl flow/parasitics.tcl constraints/bbm_channel.func.sdc $(common) ABSTRACT_STAGE=$(ABSTRACT_STAGE))
$(call stamp,$(TOP)/cts.stamp,$(VIEWS)/abstract.stamp flow/cts.tcl flow/bbm_top/trunk.tcl flow/scan.tcl flow/pin_slews.tcl constraints/bbm_top.func.sdc flow/bbm_top/func.sdc.tcl $(common))
$(call stamp,$(TOP)/route.stamp,$(TOP)/cts.stamp flow/route.tcl flow/scan.tcl constraints/bbm_top.func.sdc flow/bbm_top/func.sdc.tcl $(common) THREADS=$(THREADS))
$(call stamp,$(TOP)/eco.stamp,$(TOP)/route.stamp flow/extract.tcl flow/eco.tcl $(wildcard flow/bbm_top/eco.tcl) flow/eco_rounds.py flow/eco_mend.py flow/eco_mend.tcl flow/parasitics.tcl flow/scan.tcl constraints/bbm_top.func.sdc flow/bbm_top/func.sdc.tcl $(common) THREADS=$(THREADS))
$(call stamp,$(TOP)/final.stamp,$(TOP)/eco.stamp $(CHANNEL)/final.stamp flow/final.tcl flow/parasitics.tcl flow/scan.tcl flow/pin_slews.tcl scripts/def_to_gds.py constraints/bbm_top.func.sdc flow/bbm_top/func.sdc.tcl $(common))

# a tool's output goes to the stage log, and its end to the terminal when it fails
run = @echo "$(patsubst $(BUILD)/%,%,$(basename $(1))) $$(date -u +%H:%M:%S)" && $(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

channel_env := DESIGN=bbm_channel OUT=$(CHANNEL)
top_env := DESIGN=bbm_top OUT=$(TOP) PARTITION_VIEWS=$(VIEWS)
plan_env := DESIGN=bbm_top OUT=$(TOP) PARTITION_VIEWS=$(PLAN_VIEWS)

# the slews at the partitions' clock pins at every corner, each corner in a session of its own; with CHECK_VIEWS=1
# a pin more than 5 ps from its view's slew fails
pin_slew_env = DESIGN=bbm_top OUT=$(1) PARTITION_VIEWS=$(3) STAGE=$(2) CHECK_VIEWS=$(4)
define pin_slews
$(call run,$(1)/$(2).pin_slews_slow.log,$(pin_slew_env) CORNER=slow $(OPENROAD) -exit flow/pin_slews.tcl)
$(call run,$(1)/$(2).pin_slews_typ.log,$(pin_slew_env) CORNER=typ $(OPENROAD) -exit flow/pin_slews.tcl)
$(call run,$(1)/$(2).pin_slews_fast.log,$(pin_slew_env) CORNER=fast $(OPENROAD) -exit flow/pin_slews.tcl)
endef

.DELETE_ON_ERROR:

$(CHANNEL)/synth.odb: $(CHANNEL)/synth.stamp
	$(call run,$(CHANNEL)/synth.log,$(channel_env) FILELISTS="$(CHANNEL_FILES)" BLACKBOXES= $(YOSYS) -c flow/synth.tcl)
	$(call run,$(CHANNEL)/link.log,$(channel_env) $(OPENROAD) -exit flow/link.tcl)

$(CHANNEL)/floorplan.odb: $(CHANNEL)/floorplan.stamp | $(CHANNEL)/synth.odb
	$(call run,$(CHANNEL)/floorplan.log,$(channel_env) CHANNEL_HEIGHT=$(CHANNEL_HEIGHT) WEST_CHANNEL=$(WEST_CHANNEL) $(OPENROAD) -exit flow/bbm_channel/floorplan.tcl)

$(CHANNEL)/place.odb: $(CHANNEL)/place.stamp | $(CHANNEL)/floorplan.odb
	$(call run,$(CHANNEL)/place.log,$(channel_env) PLACE_DENSITY=$(CHANNEL_DENSITY) $(OPENROAD) -exit flow/place.tcl)

$(CHANNEL)/cts.odb: $(CHANNEL)/cts.stamp | $(CHANNEL)/place.odb
	$(call run,$(CHANNEL)/cts.log,$(channel_env) $(OPENROAD) -exit flow/cts.tcl)

$(CHANNEL)/route.odb: $(CHANNEL)/route.stamp | $(CHANNEL)/cts.odb
	$(call run,$(CHANNEL)/route.log,$(channel_env) THREADS=$(THREADS) $(OPENROAD) -exit flow/route.tcl)

# The ECO stage's rounds, each on the last one's extraction at the sign-off corners, until no miss is left or
# the misses stop falling (flow/eco_rounds.py).
$(CHANNEL)/eco.odb: $(CHANNEL)/eco.stamp | $(CHANNEL)/route.odb
	$(call run,$(CHANNEL)/extract.log,$(channel_env) STAGE=route $(OPENROAD) -exit flow/extract.tcl)
	$(call run,$(CHANNEL)/eco.log,$(channel_env) THREADS=$(THREADS) OPENROAD=$(OPENROAD) $(PYTHON) flow/eco_rounds.py)

$(CHANNEL)/final.odb: $(CHANNEL)/final.stamp | $(CHANNEL)/eco.odb
	$(call run,$(CHANNEL)/final.log,$(channel_env) $(OPENROAD) -exit flow/final.tcl)
	$(call run,$(CHANNEL)/gds.log,$(PYTHON_EXE) scripts/def_to_gds.py --def $(CHANNEL)/final.def --top bbm_channel \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --map $(LAYER_MAP) \
		--prefix bbm_channel_ --out $(CHANNEL)/final.gds)

# each corner's view is written in a session of its own, so that no corner's delays leak into another's
view_env = $(channel_env) VIEWS=$(1) STAGE=$(ABSTRACT_STAGE) $(2)
define views_of
$(call run,$(1)/slow.log,$(view_env) CORNER=slow $(OPENROAD) -exit flow/abstract.tcl)
$(call run,$(1)/typ.log,$(view_env) CORNER=typ $(OPENROAD) -exit flow/abstract.tcl)
$(call run,$(1)/fast.log,$(view_env) CORNER=fast $(OPENROAD) -exit flow/abstract.tcl)
endef

$(PLAN_VIEWS)/bbm_channel.lef: $(PLAN_VIEWS)/abstract.stamp | $(CHANNEL)/$(ABSTRACT_STAGE).odb
	$(call views_of,$(PLAN_VIEWS))

$(TOP)/synth.odb: $(TOP)/synth.stamp | $(PLAN_VIEWS)/bbm_channel.lef
	$(call run,$(TOP)/synth.log,$(plan_env) FILELISTS="$(TOP_FILES) $(CHANNEL_FILES)" BLACKBOXES=bbm_channel $(YOSYS) -c flow/synth.tcl)
	$(call run,$(TOP)/link.log,$(plan_env) $(OPENROAD) -exit flow/link.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp | $(TOP)/synth.odb
	$(call run,$(TOP)/floorplan.log,$(plan_env) TOP_WIDTH=$(TOP_WIDTH) CHANNEL_HEIGHT=$(CHANNEL_HEIGHT) NORTH_REGION=$(NORTH_REGION) $(OPENROAD) -exit flow/bbm_top/floorplan.tcl)

# The floorplan stage writes the feed points of its straps to feed_points.toml and fails when the [power] table of
# signoff/bbm_top.common.toml differs. top-feed-points copies the stage's table into that file, and top-feed-check
# compares them again, since an edit of the configuration alone starts no stage.
.PHONY: top-feed-points top-feed-check
top-feed-points:
	TABLE=$(TOP)/feed_points.toml $(OPENROAD) -exit -no_init scripts/feed_points.tcl

top-feed-check: | $(TOP)/floorplan.odb
	TABLE=$(TOP)/feed_points.toml CHECK=1 $(OPENROAD) -exit -no_init scripts/feed_points.tcl

$(TOP)/place.odb: $(TOP)/place.stamp | $(TOP)/floorplan.odb
	$(call run,$(TOP)/place.log,$(plan_env) PLACE_DENSITY=$(TOP_DENSITY) $(OPENROAD) -exit flow/place.tcl)

# the first tree, on the plan's views, which gives the final views their pin slews
$(PINTREE)/cts.odb: $(PINTREE)/cts.stamp | $(TOP)/place.odb
	mkdir -p $(PINTREE)
	cp $(TOP)/place.odb $(PINTREE)/place.odb
	$(call run,$(PINTREE)/cts.log,DESIGN=bbm_top OUT=$(PINTREE) PARTITION_VIEWS=$(PLAN_VIEWS) $(OPENROAD) -exit flow/cts.tcl)
	$(call pin_slews,$(PINTREE),cts,$(PLAN_VIEWS),0)

$(VIEWS)/bbm_channel.lef: $(VIEWS)/abstract.stamp | $(CHANNEL)/$(ABSTRACT_STAGE).odb $(PINTREE)/cts.odb
	$(call views_of,$(VIEWS),PIN_SLEWS=$(PINTREE)/cts.pin_slews)

$(TOP)/cts.odb: $(TOP)/cts.stamp | $(TOP)/place.odb $(VIEWS)/bbm_channel.lef
	$(call run,$(TOP)/cts.log,$(top_env) $(OPENROAD) -exit flow/cts.tcl)
	$(call pin_slews,$(TOP),cts,$(VIEWS),1)

$(TOP)/route.odb: $(TOP)/route.stamp | $(TOP)/cts.odb
	$(call run,$(TOP)/route.log,$(top_env) THREADS=$(THREADS) $(OPENROAD) -exit flow/route.tcl)

# The top's slew and capacitance misses left after the rounds are mended at their drivers alone
# (flow/eco_mend.py). The partition's rounds leave none, and its stage is without the mend.
$(TOP)/eco.odb: $(TOP)/eco.stamp | $(TOP)/route.odb
	$(call run,$(TOP)/extract.log,$(top_env) STAGE=route $(OPENROAD) -exit flow/extract.tcl)
	$(call run,$(TOP)/eco.log,$(top_env) THREADS=$(THREADS) OPENROAD=$(OPENROAD) $(PYTHON) flow/eco_rounds.py)
	$(call run,$(TOP)/eco_mend.log,$(top_env) THREADS=$(THREADS) OPENROAD=$(OPENROAD) $(PYTHON) flow/eco_mend.py)

# the partition's own layout replaces its abstract in the top's GDS
$(TOP)/final.odb: $(TOP)/final.stamp | $(TOP)/eco.odb $(CHANNEL)/final.odb
	$(call run,$(TOP)/final.log,$(top_env) $(OPENROAD) -exit flow/final.tcl)
	$(call pin_slews,$(TOP),final,$(VIEWS),1)
	$(call run,$(TOP)/gds.log,$(PYTHON_EXE) scripts/def_to_gds.py --def $(TOP)/final.def --top bbm_top \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(VIEWS)/bbm_channel.lef \
		--gds $(CHANNEL)/final.gds $(CELL_GDS) $(SRAM_GDS) --map $(LAYER_MAP) --out $(TOP)/final.gds)

# each mode's constraints read without a warning and leave no endpoint open on the placed design
$(BUILD)/%/place.modes: $(BUILD)/%/place.odb flow/check_modes.tcl constraints/%.func.sdc constraints/%.shift.sdc \
    $(wildcard flow/*/*.sdc.tcl)
	$(call run,$(BUILD)/$*/func.log,DESIGN=$* OUT=$(BUILD)/$* PARTITION_VIEWS=$(if $(filter bbm_top,$*),$(PLAN_VIEWS)) MODE=func $(OPENROAD) -exit flow/check_modes.tcl)
	$(call run,$(BUILD)/$*/shift.log,DESIGN=$* OUT=$(BUILD)/$* PARTITION_VIEWS=$(if $(filter bbm_top,$*),$(PLAN_VIEWS)) MODE=shift $(OPENROAD) -exit flow/check_modes.tcl)
	cat $(BUILD)/$*/place.func.rpt $(BUILD)/$*/place.shift.rpt > $@

# the placed design, as the floorplan check reads it
$(BUILD)/%/place.layout: $(BUILD)/%/place.odb flow/report_layout.tcl
	$(call run,$(BUILD)/$*/layout.log,DESIGN=$* OUT=$(BUILD)/$* $(OPENROAD) -exit flow/report_layout.tcl)
