HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
handoff_levels := bbm_top bbm_channel

# Release 1.3's hand-off: the partition from the time-out ECO (flow/patch.mk), and release 1.2's top layout with
# that partition in its GDS. Name in the hand-off folder, then the file that it is copied from.
handoff_files := \
    bbm_top.gds=$(ECO_TOP_GDS) \
    bbm_channel.gds=$(ECO_CHANNEL)/final.gds \
    bbm_channel.lef=$(ECO_VIEWS)/bbm_channel.lef \
    $(foreach corner,$(HANDOFF_CORNERS),bbm_channel_$(corner).lib=$(ECO_VIEWS)/bbm_channel_$(corner).lib) \
    bbm_top.v=$(TOP)/final.v \
    bbm_channel.v=$(ECO_CHANNEL)/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),bbm_top.$(corner).spef=$(TOP)/final.$(corner).spef) \
    $(foreach corner,$(HANDOFF_CORNERS),bbm_channel.$(corner).spef=$(ECO_CHANNEL)/final.$(corner).spef) \
    $(foreach level,$(handoff_levels),$(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc=constraints/$(level).$(mode).sdc))

handoff_stages := \
    bbm_channel=$(CHANNEL)=$(CHANNEL)/final.stamp \
    bbm_channel_$(ECO)=$(ECO_CHANNEL)=$(ECO_CHANNEL)/final.stamp \
    abstract_$(ECO)=$(ECO_VIEWS)=$(ECO_VIEWS)/abstract.stamp \
    bbm_top=$(TOP)=$(TOP)/final.stamp \
    bbm_top_$(ECO)=$(ECO_TOP)=$(ECO_TOP)/merge.stamp

# The folder is emptied and filled again on every call, so that it never keeps a view of an earlier run.
.PHONY: views
views: $(ECO_TOP_GDS) $(ECO_CHANNEL)/final.odb $(ECO_VIEWS)/bbm_channel.lef
	@$(PYTHON) scripts/handoff.py --out $(HANDOFF) $(addprefix --stage ,$(handoff_stages)) $(handoff_files)
