BUILD ?= build
CHANNEL_FILES ?= rtl/files_channel.f
TOP_FILES ?= rtl/files_top.f

# outline of the partition and of the top, and the routing channel west of the staging halves, in um
CHANNEL_HEIGHT ?= 1008.9
WEST_CHANNEL ?= 19.2
TOP_WIDTH ?= 4200

# height of the top's region north of the partitions, in um
NORTH_REGION ?= 1000

# target density of global placement
CHANNEL_DENSITY ?= 0.60
TOP_DENSITY ?= 0.60

# the partition database that the top's abstract views come from
ABSTRACT_STAGE ?= final

include flow/flow.mk
include flow/measure.mk
include flow/timing.mk
include flow/views.mk

.PHONY: channel-synth channel-floorplan channel-place channel-cts channel-route channel-final channel-abstract channel-modes channel-check
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-modes top-check ci-flow

channel-synth: $(CHANNEL)/synth.odb
channel-floorplan: $(CHANNEL)/floorplan.odb
channel-place: $(CHANNEL)/place.odb
channel-cts: $(CHANNEL)/cts.odb
channel-route: $(CHANNEL)/route.odb
channel-final: $(CHANNEL)/final.odb
channel-abstract: $(VIEWS)/bbm_channel.lef
channel-modes: $(CHANNEL)/place.modes

top-synth: $(TOP)/synth.odb
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb
top-modes: $(TOP)/place.modes

channel-check: $(CHANNEL)/place.layout
	$(PYTHON) scripts/check_floorplan.py bbm_channel $<

top-check: $(TOP)/place.layout
	$(PYTHON) scripts/check_floorplan.py bbm_top $<

# the partition through global placement, failing on its own checks
ci-flow: channel-place channel-modes channel-check

# the Murphi models of the ordering rules, outside CI
.PHONY: model bench
model:
	$(MAKE) -C model model

# the testbench's runs in Verilator
bench:
	$(MAKE) -C tb run

# the sequencer's time-out rule and poll bound, proved on rtl/ and shown failing on release 1.2's sequencer
.PHONY: proof
proof:
	$(PYTHON) formal/timeout/run_proof.py --out build/formal/timeout

# Release 2.0 from an empty build folder: both levels to GDS, the hand-off views, a whole sign-off run of each
# level, the project's own measurements beside the top's run (their log is printed at the end) and the Clock trunk
# chapter's tables, each of which fails the target. The top's run reads the partition's report for its levels
# check, so it starts once that run has ended, and the own checks that read the top's run start after it.
# SIGNOFF_JOBS is the cores of each sign-off run, and SIGNOFF_FLAGS adds flags such as --record.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-channel
signoff: views signoff-channel top-feed-check
	@echo "top sign-off and own checks $$(date -u +%H:%M:%S)"
	status=0; \
	$(PYTHON) scripts/own_checks.py > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/bbm_top.toml --out $(BUILD)/signoff/bbm_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(PYTHON) scripts/own_checks.py --after-signoff > $(BUILD)/own_checks_signoff.log 2>&1 || status=1; \
	wait $$own || status=1; \
	cat $(BUILD)/own_checks.log $(BUILD)/own_checks_signoff.log; \
	$(MAKE) --no-print-directory clock-plan > $(BUILD)/clock_plan.log 2>&1 || { tail -n 30 $(BUILD)/clock_plan.log; status=1; }; \
	exit $$status

signoff-channel: $(CHANNEL)/final.odb $(VIEWS)/bbm_channel.lef
	@echo "partition sign-off $$(date -u +%H:%M:%S)"
	signoff run signoff/bbm_channel.toml --out $(BUILD)/signoff/bbm_channel -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
