# ccalf_stats implementation flow
# Each stage is one script with one checkpoint under build/flow. A stage runs again only when the
# contents of its inputs change: scripts/stage.sh keeps their hash beside the checkpoint.

THREADS := 8
BUILD_DIR ?= build
DESIGN_JSON ?= design.json
export THREADS BUILD_DIR DESIGN_JSON
export TMPDIR := /tmp

FLOW := $(BUILD_DIR)/flow
KIT := $(BUILD_DIR)/kit
VIEWS := $(FLOW)/views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STAGE := scripts/stage.sh
# OpenROAD runs with address-space randomisation off, so that an order taken from memory
# addresses repeats from run to run: two clean builds had parted in the clock tree and routing
# stages (runs/repro-1.rst); runs/repro-2.rst compares two builds with it
OPENROAD := setarch $(shell uname -m) -R openroad -no_init -exit
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC := constraints/ccalf_stats_func.sdc constraints/ccalf_stats_shift.sdc

.PHONY: all synth kit floorplan pdn place cts route eco1 eco2 final views signoff ci-flow check-placed \
  check-floorplan picture picture-final early

all: views eco1-views

synth:
	@$(STAGE) $(FLOW)/synth.v $(DESIGN_JSON) $(RTL_FILES) flow/settings.tcl flow/synth.tcl -- \
	  yosys -c flow/synth.tcl

kit:
	@$(STAGE) $(KIT)/make_tracks.tcl flow/settings.tcl flow/kit_setup.tcl -- \
	  tclsh flow/kit_setup.tcl

floorplan: synth kit
	@$(STAGE) $(FLOW)/floorplan.odb $(FLOW)/synth.v.hash $(KIT)/make_tracks.tcl.hash \
	  flow/settings.tcl flow/floorplan.tcl $(SDC) -- \
	  $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) $(FLOW)/pdn.odb $(FLOW)/floorplan.odb.hash flow/settings.tcl flow/pdn.tcl -- \
	  $(OPENROAD) flow/pdn.tcl

place: pdn
	@$(STAGE) $(FLOW)/place.odb $(FLOW)/pdn.odb.hash flow/settings.tcl flow/util.tcl flow/timing.tcl \
	  flow/place.tcl flow/scan_stitch.tcl $(SDC) -- \
	  $(OPENROAD) flow/place.tcl

cts: place
	@$(STAGE) $(FLOW)/cts.odb $(FLOW)/place.odb.hash flow/settings.tcl flow/util.tcl flow/timing.tcl \
	  flow/cts.tcl $(SDC) -- \
	  $(OPENROAD) flow/cts.tcl

route: cts
	@$(STAGE) $(FLOW)/route.odb $(FLOW)/cts.odb.hash flow/settings.tcl flow/util.tcl flow/timing.tcl \
	  flow/route.tcl $(SDC) -- \
	  $(OPENROAD) flow/route.tcl

# ECO rounds on the routed layout, each a stage of its own on extracted parasitics. Round 1 takes
# the routed database, edits the clock tree and repairs; round 2 extracts round 1's result afresh
# and repairs what it left. A round with nothing to repair writes its input unchanged.
eco1: route
	@$(STAGE) $(FLOW)/eco1.odb $(FLOW)/route.odb.hash flow/settings.tcl flow/util.tcl flow/timing.tcl \
	  flow/extract.tcl flow/eco.tcl $(SDC) -- \
	  sh -c "EXTRACT_DB=$(FLOW)/route.odb EXTRACT_SPEF=$(FLOW)/route.spef $(OPENROAD) flow/extract.tcl && \
	    ECO_ROUND=1 $(OPENROAD) flow/eco.tcl"

eco2: eco1
	@$(STAGE) $(FLOW)/eco2.odb $(FLOW)/eco1.odb.hash flow/settings.tcl flow/util.tcl flow/timing.tcl \
	  flow/extract.tcl flow/eco.tcl $(SDC) -- \
	  sh -c "EXTRACT_DB=$(FLOW)/eco1.odb EXTRACT_SPEF=$(FLOW)/eco1.spef $(OPENROAD) flow/extract.tcl && \
	    ECO_ROUND=2 $(OPENROAD) flow/eco.tcl"

final: eco2
	@$(STAGE) $(FLOW)/final.gds $(FLOW)/eco2.odb.hash flow/settings.tcl flow/final.tcl flow/stream_gds.py -- \
	  sh -c "$(OPENROAD) flow/final.tcl && \
	    klayout -zz -r flow/stream_gds.py -rd flow_dir=$(FLOW) -rd platform_dir=$(PLATFORM_DIR) -rd top=$(TOP)"

# Hand-off views, each corner and mode in a session of its own
views: final
	@$(STAGE) $(VIEWS)/$(TOP).lef $(FLOW)/final.gds.hash flow/settings.tcl flow/abstract.tcl -- \
	  $(OPENROAD) flow/abstract.tcl
	@for view in SS TT FF func shift; do \
	  case $$view in func|shift) kind=sdc ;; *) kind=lib ;; esac; \
	  VIEW=$$view $(STAGE) $(VIEWS)/$(TOP)_$$view.$$kind $(FLOW)/final.gds.hash flow/settings.tcl \
	    flow/views.tcl $(SDC) -- $(OPENROAD) flow/views.tcl || exit 1; \
	done

# Metal-only ECO 1 on release 1.0's final database, in a build folder of its own that the same
# GDS, view and check scripts read: the clock trunk rerouted on M5 and M6, then its GDS and views
ECO_BUILD := $(BUILD_DIR)/eco1
ECO_FLOW := $(ECO_BUILD)/flow
ECO_VIEWS := $(ECO_FLOW)/views

.PHONY: eco1-trunk eco1-final eco1-views
eco1-trunk: final
	@mkdir -p $(ECO_BUILD) && ln -sfn ../kit $(ECO_BUILD)/kit
	@$(STAGE) $(ECO_FLOW)/final.odb $(FLOW)/final.odb flow/settings.tcl eco/trunk_eco.sh eco/trunk_reroute.tcl \
	  eco/held_nets.tcl eco/hold_branch.tcl eco/drc_markers.tcl -- env ECO_START=$(FLOW)/final.odb BUILD_DIR=$(ECO_BUILD) OPENROAD="$(OPENROAD)" \
	  sh eco/trunk_eco.sh

# The GDS stage's log has a name of its own, since the ECO stage's log is final.log
eco1-final: eco1-trunk
	@STAGE_LOG=$(ECO_FLOW)/final_gds.log $(STAGE) $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.odb.hash flow/stream_gds.py -- \
	  klayout -zz -r flow/stream_gds.py -rd flow_dir=$(ECO_FLOW) -rd platform_dir=$(PLATFORM_DIR) -rd top=$(TOP)

eco1-views: eco1-final
	@$(STAGE) $(ECO_VIEWS)/$(TOP).lef $(ECO_FLOW)/final.gds.hash flow/settings.tcl flow/abstract.tcl -- \
	  env BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/abstract.tcl
	@for view in SS TT FF func shift; do \
	  case $$view in func|shift) kind=sdc ;; *) kind=lib ;; esac; \
	  VIEW=$$view $(STAGE) $(ECO_VIEWS)/$(TOP)_$$view.$$kind $(ECO_FLOW)/final.gds.hash flow/settings.tcl \
	    flow/views.tcl $(SDC) -- env BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/views.tcl || exit 1; \
	done

# Committed copies of the LEF, Liberty and SDC views, and the pin table of the committed abstract
.PHONY: publish-views
publish-views: eco1-views
	BUILD_DIR=$(ECO_BUILD) scripts/publish_views.sh
	python3 scripts/pin_table.py views/$(TOP).lef --out doc/pins.rst

# Sign-off: the signoff command, then the project's own checks. Only a failure that signoff/pending
# lists may stand. make signoff judges the hand-off level, the ECO's layout; signoff-release1 judges
# release 1.0's final layout alone.
signoff: eco1-views
	SIGNOFF_CONFIG=signoff/ccalf_stats_eco1.toml SIGNOFF_OUT=$(BUILD_DIR)/signoff/ccalf_stats_eco1 \
	  BUILD_DIR=$(ECO_BUILD) sh flow/signoff.sh

.PHONY: signoff-release1
signoff-release1: views
	SIGNOFF_CONFIG=signoff/ccalf_stats.toml SIGNOFF_OUT=$(BUILD_DIR)/signoff/ccalf_stats sh flow/signoff.sh

# CI: synthesis through placement, then the placed database's constraints, macros, supplies,
# floorplan and scan chains
ci-flow: place check-placed check-floorplan

check-placed: place
	MODE=func $(OPENROAD) scripts/check_placed.tcl
	MODE=shift $(OPENROAD) scripts/check_placed.tcl

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

picture: place
	klayout -zz -r scripts/place_picture.py -rd flow_dir=$(FLOW)

picture-final: eco1-final
	klayout -zz -r scripts/layout_picture.py -rd flow_dir=$(ECO_FLOW) -rd out=runs/final.png

early: place
	signoff run signoff/ccalf_stats.toml --early $(FLOW)/place.odb --out $(BUILD_DIR)/signoff_early

# CI: function checks of the RTL, unit benches, the four-state check, the flow through placement
# with its checks, and the constraints of the placed database
.PHONY: ci ci-function ci-unit
ci: ci-function ci-unit ci-flow early

ci-function:
	signoff run signoff/ccalf_stats.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD_DIR)/signoff/function

ci-unit:
	tests/unit/run_datapath.sh
	tests/unit/run_ring.sh
	tests/unit/run_queue.sh
	scripts/four_state.sh
