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
# Every kit file comes from the ASAP7 platform of the OpenROAD-flow-scripts install in FLOW_HOME
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: the flow takes the ASAP7 platform from $$FLOW_HOME/platforms/asap7)
endif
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
	  flow/settings.tcl flow/floorplan.tcl flow/frozen_pins.tcl $(SDC) -- \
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

# Metal-only ECO 1 on the flow's final database, in a build folder of its own that the same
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
# the flow's final layout before ECO 1, alone.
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

# Release 2.0 base, in a build folder of its own until it replaces the flow's layout: the same RTL,
# outline and pins, with spare cells, scan chains re-ordered by clock leaf, delay cells for hold,
# a repeatable routing stage that ends with the trunk on M5 and M6, and Vt recovery
R2_BUILD := $(BUILD_DIR)/r2
R2_FLOW := $(R2_BUILD)/flow
R2_KIT := $(R2_BUILD)/kit
R2_VIEWS := $(R2_FLOW)/views
R2_TRUNK := $(R2_BUILD)/trunk
R2_SETTINGS := flow/settings.tcl flow/r2/settings.tcl
R2_RUN := env BUILD_DIR=$(R2_BUILD)

.PHONY: r2-synth r2-kit r2-floorplan r2-pdn r2-place r2-cts r2-route r2-eco r2-trunk r2-final r2-views \
  r2-check-placed r2-check-floorplan signoff-r2

r2-synth:
	@$(STAGE) $(R2_FLOW)/synth.v $(DESIGN_JSON) $(RTL_FILES) flow/settings.tcl flow/synth.tcl -- \
	  $(R2_RUN) yosys -c flow/synth.tcl

r2-kit:
	@$(STAGE) $(R2_KIT)/make_tracks.tcl flow/settings.tcl flow/kit_setup.tcl -- \
	  $(R2_RUN) tclsh flow/kit_setup.tcl

r2-floorplan: r2-synth r2-kit
	@$(STAGE) $(R2_FLOW)/floorplan.odb $(R2_FLOW)/synth.v.hash $(R2_KIT)/make_tracks.tcl.hash \
	  flow/settings.tcl flow/floorplan.tcl flow/frozen_pins.tcl $(SDC) -- \
	  $(R2_RUN) $(OPENROAD) flow/floorplan.tcl

r2-pdn: r2-floorplan
	@$(STAGE) $(R2_FLOW)/pdn.odb $(R2_FLOW)/floorplan.odb.hash flow/settings.tcl flow/pdn.tcl -- \
	  $(R2_RUN) $(OPENROAD) flow/pdn.tcl

r2-place: r2-pdn
	@$(STAGE) $(R2_FLOW)/place.odb $(R2_FLOW)/pdn.odb.hash $(R2_SETTINGS) flow/util.tcl flow/timing.tcl \
	  flow/r2/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(SDC) -- \
	  $(R2_RUN) $(OPENROAD) flow/r2/place.tcl

r2-cts: r2-place
	@$(STAGE) $(R2_FLOW)/cts.odb $(R2_FLOW)/place.odb.hash $(R2_SETTINGS) flow/util.tcl flow/timing.tcl \
	  flow/r2/cts.tcl flow/scan_reorder.tcl $(SDC) -- \
	  $(R2_RUN) $(OPENROAD) flow/r2/cts.tcl

r2-route: r2-cts
	@$(STAGE) $(R2_FLOW)/route.odb $(R2_FLOW)/cts.odb.hash $(R2_SETTINGS) flow/util.tcl flow/timing.tcl \
	  flow/r2/route.tcl $(SDC) -- \
	  $(R2_RUN) $(OPENROAD) flow/r2/route.tcl

# Threshold-voltage swaps on the extracted route, setup then hold, then logic cells with slack to
# spare go to a higher threshold voltage
r2-eco: r2-route
	@$(STAGE) $(R2_FLOW)/eco.odb $(R2_FLOW)/route.odb.hash $(R2_SETTINGS) flow/util.tcl flow/timing.tcl \
	  flow/extract.tcl flow/r2/eco.tcl flow/r2/recover.tcl $(SDC) -- \
	  sh -c "EXTRACT_DB=$(R2_FLOW)/route.odb EXTRACT_SPEF=$(R2_FLOW)/route.spef $(R2_RUN) $(OPENROAD) flow/extract.tcl && \
	    $(R2_RUN) $(OPENROAD) flow/r2/eco.tcl && \
	    RECOVER_START=$(R2_FLOW)/swaps.odb RECOVER_SPEF=$(R2_FLOW)/route.spef $(R2_RUN) $(OPENROAD) flow/r2/recover.tcl"

# The clock trunk rerouted on M5 and M6 by the passes of ECO 1, as the last step of routing
r2-trunk: r2-eco
	@mkdir -p $(R2_TRUNK) && ln -sfn ../kit $(R2_TRUNK)/kit
	@$(STAGE) $(R2_TRUNK)/flow/final.odb $(R2_FLOW)/eco.odb.hash flow/settings.tcl eco/trunk_eco.sh \
	  eco/trunk_reroute.tcl eco/held_nets.tcl eco/drc_markers.tcl -- \
	  env ECO_START=$(R2_FLOW)/eco.odb BUILD_DIR=$(R2_TRUNK) ECO_HOLD_BRANCHES=0 OPENROAD="$(OPENROAD)" \
	  sh eco/trunk_eco.sh

r2-final: r2-trunk
	@$(STAGE) $(R2_FLOW)/final.gds $(R2_TRUNK)/flow/final.odb.hash flow/settings.tcl flow/r2/final.tcl \
	  flow/stream_gds.py -- \
	  sh -c "env FINAL_SOURCE=$(R2_TRUNK)/flow/final.odb $(R2_RUN) $(OPENROAD) flow/r2/final.tcl && \
	    klayout -zz -r flow/stream_gds.py -rd flow_dir=$(R2_FLOW) -rd platform_dir=$(PLATFORM_DIR) -rd top=$(TOP)"

r2-views: r2-final
	@$(STAGE) $(R2_VIEWS)/$(TOP).lef $(R2_FLOW)/final.gds.hash flow/settings.tcl flow/abstract.tcl -- \
	  $(R2_RUN) $(OPENROAD) flow/abstract.tcl
	@for view in SS TT FF func shift; do \
	  case $$view in func|shift) kind=sdc ;; *) kind=lib ;; esac; \
	  VIEW=$$view $(STAGE) $(R2_VIEWS)/$(TOP)_$$view.$$kind $(R2_FLOW)/final.gds.hash $(R2_SETTINGS) \
	    flow/r2/views.tcl $(SDC) -- $(R2_RUN) $(OPENROAD) flow/r2/views.tcl || exit 1; \
	done

r2-check-placed: r2-place
	MODE=func $(R2_RUN) $(OPENROAD) scripts/check_placed.tcl
	MODE=shift $(R2_RUN) $(OPENROAD) scripts/check_placed.tcl

r2-check-floorplan: r2-place
	$(R2_RUN) $(OPENROAD) scripts/check_floorplan.tcl

# Sign-off of the release 2.0 base on its own level, with the spare-cell check among the own checks
signoff-r2: r2-views
	SIGNOFF_CONFIG=signoff/ccalf_stats_r2.toml SIGNOFF_OUT=$(BUILD_DIR)/signoff/ccalf_stats_r2 \
	  BUILD_DIR=$(R2_BUILD) OWN_CHECKS_EXTRA=spares sh flow/signoff.sh
