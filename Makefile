include tools/tools.mk
include flow/common/kit.mk
include flow/common/stamp.mk
include flow/det_tile.mk
include flow/farsund_det.mk
include scripts/checks.mk

PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := det_tile farsund_det

.DEFAULT_GOAL := all
.PHONY: all model model-test check-tools ci ci-signoff ci-early ci-floorplan signoff handoff clean

all: det_tile farsund_det

# reference model and the generated test vectors
model:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# every tool that the build and the checks call
check-tools:
	@for tool in $(TOOL_VERSIONS) $(VIEWER) $(GDS_MERGE) $(SIGNOFF) verilator; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# continuous integration: sources, bench and mutants, the tile through global placement with its
# equivalence proof, the early checks of both levels, and the floorplan and scan targets
ci: check-tools model-test ci-signoff det_tile-gplace det_tile-equiv-gplace ci-early ci-floorplan
	@echo "CI PASS"

ci-signoff:
	$(SIGNOFF) run signoff/farsund_det.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_farsund_det
	$(SIGNOFF) run signoff/det_tile.toml --only lock,design --out build/signoff/ci_det_tile

ci-early: det_tile-gplace farsund_det-synth
	$(SIGNOFF) run signoff/det_tile.toml --early build/det_tile/gplace/det_tile.def --out build/signoff/early_det_tile
	$(SIGNOFF) run signoff/farsund_det.toml --early build/farsund_det/synth/farsund_det.v --out build/signoff/early_farsund_det

# floorplan and scan targets, on the globally placed levels
OPENROAD ?= openroad
FLOORPLAN_LEFS_det_tile := $(KIT_TECH_LEF) $(KIT_CELL_LEFS)
FLOORPLAN_LEFS_farsund_det := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TOP_LEFS)
SIGNAL_LAYERS_det_tile = $(TILE_SIGNAL_LAYERS)
SIGNAL_LAYERS_farsund_det = $(TOP_SIGNAL_LAYERS)

ci-floorplan: floorplan-check-det_tile floorplan-check-farsund_det

floorplan-check-%: %-gplace
	mkdir -p build/checks
	LEVEL=$* DEF=build/$*/gplace/$*.def SIGNAL_LAYERS=$(SIGNAL_LAYERS_$*) LEFS="$(FLOORPLAN_LEFS_$*)" \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > build/checks/floorplan_$*.log 2>&1 \
	    || { grep -v '^\[' build/checks/floorplan_$*.log; false; }
	grep -v '^\[' build/checks/floorplan_$*.log

# full sign-off of both levels, tile first, then the project's own checks
# SIGNOFF_FLAGS="--release --record" for a release run that records its figures
SIGNOFF_FLAGS ?=
signoff: all
	$(SIGNOFF) run signoff/det_tile.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/farsund_det.toml $(SIGNOFF_FLAGS)
	$(MAKE) -k checks

# views of the routed top for chip integration, one corner a session
HANDOFF_DIR := build/handoff
TOP_VIEW_FILES := $(TOP_DIR)/views/$(TOP_NAME).lef $(TOP_DIR)/views/$(TOP_NAME)_ss.lib $(TOP_DIR)/views/$(TOP_NAME)_ff.lib
$(TOP_VIEW_FILES) &: $(TOP_DIR)/final/$(TOP_NAME).odb $(TOP_DIR)/final/$(TOP_NAME).spef flow/common/views.tcl
	$(call top_stage,views,$<,flow/common/views.tcl,CLOCK_TREE_BUILT=1 CORNER=ss SPEF=$(TOP_DIR)/final/$(TOP_NAME).spef,_ss)
	$(call top_stage,views,$<,flow/common/views.tcl,CLOCK_TREE_BUILT=1 CORNER=ff SPEF=$(TOP_DIR)/final/$(TOP_NAME).spef,_ff)

handoff: all $(TOP_VIEW_FILES)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/farsund_det $(HANDOFF_DIR)/det_tile
	cp $(TOP_DIR)/final/$(TOP_NAME).gds $(TOP_DIR)/final/$(TOP_NAME).v $(TOP_DIR)/final/$(TOP_NAME).spef \
	    $(TOP_VIEW_FILES) constraints/$(TOP_NAME)/func.sdc constraints/$(TOP_NAME)/shift.sdc $(HANDOFF_DIR)/farsund_det
	cp $(TILE_DIR)/final/$(TILE).gds $(TILE_DIR)/final/$(TILE).v $(TILE_DIR)/final/$(TILE).spef \
	    $(TILE_DIR)/views/$(TILE).lef $(TILE_DIR)/views/$(TILE)_ss.lib $(TILE_DIR)/views/$(TILE)_ff.lib \
	    constraints/$(TILE)/func.sdc constraints/$(TILE)/shift.sdc flow/$(TILE)/slice_place.tcl \
	    $(TILE_DIR)/final/slice_distance.rpt $(HANDOFF_DIR)/det_tile
	ls $(HANDOFF_DIR)/*

clean:
	rm -rf build/det_tile build/farsund_det build/signoff build/checks build/handoff

# the documents' pictures, reduced to 32 colours
# -strip leaves out the times that convert writes, so that a picture of an unchanged layout commits unchanged.
$(TOP_DIR)/stamps/doc_picture: $(TOP_DIR)/picture/$(TOP_NAME).png Makefile FORCE
	$(content_stamp)
doc/images/farsund_det_routed.png: $(TOP_DIR)/stamps/doc_picture
	convert $(TOP_DIR)/picture/$(TOP_NAME).png -colors 32 -strip $@

$(TILE_DIR)/stamps/doc_picture: $(TILE_DIR)/picture/$(TILE)_slices.png Makefile FORCE
	$(content_stamp)
doc/images/det_tile_slices.png: $(TILE_DIR)/stamps/doc_picture
	convert $(TILE_DIR)/picture/$(TILE)_slices.png -colors 32 -strip $@
