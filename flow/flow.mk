PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

CHANNEL := $(BUILD)/bbm_channel
TOP := $(BUILD)/bbm_top
VIEWS := $(CHANNEL)/abstract

sources = $(shell grep -v '^[[:space:]]*$$' $(1))

# A stage's stamp holds the hash of its scripts, settings and inputs, its upstream stage's stamp among them. make
# computes every stamp when it reads this file, and a stamp file changes only with its hash.
stamp = $(eval stamp_error := $(shell $(PYTHON) flow/stamp.py $(1) $(2)))$(if $(stamp_error),$(error $(stamp_error)))

common := flow/kit.tcl flow/common.tcl
$(call stamp,$(CHANNEL)/synth.stamp,$(CHANNEL_FILES) $(call sources,$(CHANNEL_FILES)) flow/synth.tcl flow/link.tcl $(common))
$(call stamp,$(CHANNEL)/floorplan.stamp,$(CHANNEL)/synth.stamp flow/bbm_channel/floorplan.tcl constraints/bbm_channel.func.sdc $(common) CHANNEL_HEIGHT=$(CHANNEL_HEIGHT))
$(call stamp,$(CHANNEL)/place.stamp,$(CHANNEL)/floorplan.stamp flow/place.tcl constraints/bbm_channel.func.sdc $(common) PLACE_DENSITY=$(CHANNEL_DENSITY))
$(call stamp,$(VIEWS)/abstract.stamp,$(CHANNEL)/$(ABSTRACT_STAGE).stamp flow/abstract.tcl constraints/bbm_channel.func.sdc $(common) ABSTRACT_STAGE=$(ABSTRACT_STAGE))
$(call stamp,$(TOP)/synth.stamp,$(VIEWS)/abstract.stamp $(TOP_FILES) $(call sources,$(TOP_FILES)) $(call sources,$(CHANNEL_FILES)) flow/synth.tcl flow/link.tcl $(common))
$(call stamp,$(TOP)/floorplan.stamp,$(TOP)/synth.stamp flow/bbm_top/floorplan.tcl constraints/bbm_top.func.sdc $(common) TOP_WIDTH=$(TOP_WIDTH) CHANNEL_HEIGHT=$(CHANNEL_HEIGHT))
$(call stamp,$(TOP)/place.stamp,$(TOP)/floorplan.stamp flow/place.tcl constraints/bbm_top.func.sdc $(common) PLACE_DENSITY=$(TOP_DENSITY))

# a tool's output goes to the stage log, and its end to the terminal when it fails
run = @echo "$(patsubst $(BUILD)/%,%,$(basename $(1)))" && $(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

channel_env := DESIGN=bbm_channel OUT=$(CHANNEL)
top_env := DESIGN=bbm_top OUT=$(TOP) PARTITION_VIEWS=$(VIEWS)

.DELETE_ON_ERROR:

$(CHANNEL)/synth.odb: $(CHANNEL)/synth.stamp
	$(call run,$(CHANNEL)/synth.log,$(channel_env) FILELISTS="$(CHANNEL_FILES)" BLACKBOXES= $(YOSYS) -c flow/synth.tcl)
	$(call run,$(CHANNEL)/link.log,$(channel_env) $(OPENROAD) -exit flow/link.tcl)

$(CHANNEL)/floorplan.odb: $(CHANNEL)/floorplan.stamp | $(CHANNEL)/synth.odb
	$(call run,$(CHANNEL)/floorplan.log,$(channel_env) CHANNEL_HEIGHT=$(CHANNEL_HEIGHT) $(OPENROAD) -exit flow/bbm_channel/floorplan.tcl)

$(CHANNEL)/place.odb: $(CHANNEL)/place.stamp | $(CHANNEL)/floorplan.odb
	$(call run,$(CHANNEL)/place.log,$(channel_env) PLACE_DENSITY=$(CHANNEL_DENSITY) $(OPENROAD) -exit flow/place.tcl)

# each corner's view is written in a session of its own, so that no corner's delays leak into another's
$(VIEWS)/bbm_channel.lef: $(VIEWS)/abstract.stamp | $(CHANNEL)/$(ABSTRACT_STAGE).odb
	$(call run,$(VIEWS)/slow.log,$(channel_env) VIEWS=$(VIEWS) STAGE=$(ABSTRACT_STAGE) CORNER=slow $(OPENROAD) -exit flow/abstract.tcl)
	$(call run,$(VIEWS)/typ.log,$(channel_env) VIEWS=$(VIEWS) STAGE=$(ABSTRACT_STAGE) CORNER=typ $(OPENROAD) -exit flow/abstract.tcl)
	$(call run,$(VIEWS)/fast.log,$(channel_env) VIEWS=$(VIEWS) STAGE=$(ABSTRACT_STAGE) CORNER=fast $(OPENROAD) -exit flow/abstract.tcl)

$(TOP)/synth.odb: $(TOP)/synth.stamp | $(VIEWS)/bbm_channel.lef
	$(call run,$(TOP)/synth.log,$(top_env) FILELISTS="$(TOP_FILES) $(CHANNEL_FILES)" BLACKBOXES=bbm_channel $(YOSYS) -c flow/synth.tcl)
	$(call run,$(TOP)/link.log,$(top_env) $(OPENROAD) -exit flow/link.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp | $(TOP)/synth.odb
	$(call run,$(TOP)/floorplan.log,$(top_env) TOP_WIDTH=$(TOP_WIDTH) CHANNEL_HEIGHT=$(CHANNEL_HEIGHT) $(OPENROAD) -exit flow/bbm_top/floorplan.tcl)

$(TOP)/place.odb: $(TOP)/place.stamp | $(TOP)/floorplan.odb
	$(call run,$(TOP)/place.log,$(top_env) PLACE_DENSITY=$(TOP_DENSITY) $(OPENROAD) -exit flow/place.tcl)

# each mode's constraints read without a warning and leave no endpoint open on the placed design
$(BUILD)/%/place.modes: $(BUILD)/%/place.odb flow/check_modes.tcl constraints/%.func.sdc constraints/%.shift.sdc
	$(call run,$(BUILD)/$*/func.log,DESIGN=$* OUT=$(BUILD)/$* PARTITION_VIEWS=$(if $(filter bbm_top,$*),$(VIEWS)) MODE=func $(OPENROAD) -exit flow/check_modes.tcl)
	$(call run,$(BUILD)/$*/shift.log,DESIGN=$* OUT=$(BUILD)/$* PARTITION_VIEWS=$(if $(filter bbm_top,$*),$(VIEWS)) MODE=shift $(OPENROAD) -exit flow/check_modes.tcl)
	cat $(BUILD)/$*/place.func.rpt $(BUILD)/$*/place.shift.rpt > $@

# the placed design, as the floorplan check reads it
$(BUILD)/%/place.layout: $(BUILD)/%/place.odb flow/report_layout.tcl
	$(call run,$(BUILD)/$*/layout.log,DESIGN=$* OUT=$(BUILD)/$* $(OPENROAD) -exit flow/report_layout.tcl)
