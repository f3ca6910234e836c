HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
handoff_levels := bbm_top bbm_channel

# name in the hand-off folder, then the file that it is copied from
handoff_files := \
    bbm_top.gds=$(TOP)/final.gds \
    bbm_channel.gds=$(CHANNEL)/final.gds \
    bbm_channel.lef=$(VIEWS)/bbm_channel.lef \
    $(foreach corner,$(HANDOFF_CORNERS),bbm_channel_$(corner).lib=$(VIEWS)/bbm_channel_$(corner).lib) \
    bbm_top.v=$(TOP)/final.v \
    bbm_channel.v=$(CHANNEL)/final.v \
    $(foreach level,$(handoff_levels),$(foreach corner,$(HANDOFF_CORNERS),$(level).$(corner).spef=$(BUILD)/$(level)/final.$(corner).spef)) \
    $(foreach level,$(handoff_levels),$(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc=constraints/$(level).$(mode).sdc))

handoff_stages := \
    bbm_channel=$(CHANNEL)=$(CHANNEL)/final.stamp \
    abstract=$(VIEWS)=$(VIEWS)/abstract.stamp \
    bbm_top=$(TOP)=$(TOP)/final.stamp

# The folder is emptied and filled again on every call, so that it never keeps a view of an earlier run.
.PHONY: views
views: $(TOP)/final.odb $(CHANNEL)/final.odb $(VIEWS)/bbm_channel.lef
	@$(PYTHON) scripts/handoff.py --out $(HANDOFF) $(addprefix --stage ,$(handoff_stages)) $(handoff_files)
