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
STAGE := scripts/stage.sh
OPENROAD := openroad -no_init -exit
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC := constraints/ccalf_stats_func.sdc constraints/ccalf_stats_shift.sdc

.PHONY: all synth kit floorplan pdn place ci-flow check-placed check-floorplan picture early

all: place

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

early: place
	signoff run signoff/ccalf_stats.toml --early $(FLOW)/place.odb --out $(BUILD_DIR)/signoff_early

# CI: function checks of the RTL, unit benches, the four-state check, the flow through placement
# with its checks, and the constraints of the placed database
.PHONY: ci ci-function ci-unit
ci: ci-function ci-unit ci-flow early

ci-function:
	signoff run signoff/ccalf_stats.toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/function

ci-unit:
	tests/unit/run_datapath.sh
	tests/unit/run_ring.sh
	tests/unit/run_queue.sh
	scripts/four_state.sh
