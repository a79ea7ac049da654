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
.PHONY: all model model-check bench ci ci-signoff ci-early ci-floorplan signoff signoff-full handoff clean

all: det_tile farsund_det

# reference model and the generated test vectors
model:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# continuous integration: sources, bench and mutants, the tile through global placement with its
# equivalence proof, the early checks of both levels, and the floorplan and scan targets
ci: model-check ci-signoff det_tile-gplace det_tile-equiv-gplace ci-early ci-floorplan
	@echo "CI PASS"

ci-signoff:
	$(SIGNOFF) run signoff/farsund_det.toml --only lock,design,bench,mutants --out build/signoff/ci_farsund_det
	$(SIGNOFF) run signoff/det_tile.toml --only lock,design --out build/signoff/ci_det_tile

ci-early: det_tile-gplace farsund_det-synth
	$(SIGNOFF) run signoff/det_tile.toml --early build/det_tile/gplace/det_tile.def --out build/signoff/early_det_tile
	$(SIGNOFF) run signoff/farsund_det.toml --early build/farsund_det/synth/farsund_det.v --out build/signoff/early_farsund_det

# floorplan and scan targets, on the placed tile
OPENROAD ?= openroad
ci-floorplan: det_tile-gplace
	mkdir -p build/checks
	LEVEL=det_tile DEF=build/det_tile/gplace/det_tile.def SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) \
	    LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > build/checks/floorplan_det_tile.log 2>&1 || { cat build/checks/floorplan_det_tile.log; false; }
	grep -v '^\[' build/checks/floorplan_det_tile.log

# full sign-off of both levels, tile first
signoff: all
	$(SIGNOFF) run signoff/det_tile.toml
	$(SIGNOFF) run signoff/farsund_det.toml

clean:
	rm -rf build/det_tile build/farsund_det build/signoff build/bench
