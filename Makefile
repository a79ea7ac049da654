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
	@for tool in $(TOOL_VERSIONS) $(VIEWER) $(GDS_MERGE) $(SIGNOFF) $(STA) verilator convert; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# continuous integration: sources, bench and mutants, the symbol port bench, the tile through global placement with its
# equivalence proof, the early checks of both levels, and the floorplan and scan targets
ci: check-tools model-test ci-signoff check-sym-port det_tile-gplace det_tile-equiv-gplace ci-early ci-floorplan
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

# views for chip integration
# A folder for each level holds its GDS, abstract, routed netlist, parasitics, and timing models and constraints
# for each mode and corner, all from the final database. Stamps, logs and checks stay in HANDOFF_WORK.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := $(TILE) $(TOP_NAME)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
HANDOFF_THREADS := 4
STA ?= sta
HANDOFF_STA_RUN = $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
# The layout tool takes another reference register than sign-off and reads an output's reference pin on its early
# arrival, so the port delays are resolved in OpenROAD's timer, where sign-off times them.
HANDOFF_TIMER_RUN = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
# the SRAMs' typical view serves both corners
HANDOFF_SRAM_LIBS := $(TOP_SRAM_SS_LIBS)
# The kit's clock gates hold one falling arc of their clock under `when : "(ENA) + (!ENA * SE)"`, which the timer
# drops with scan_en held high, so in shift mode the clock stops at every gate and the registers behind it go
# untimed. Run-time copies of the sequential libraries leave that condition out, as sign-off's timing does.
HANDOFF_KIT_DIR := $(HANDOFF_WORK)/kit
HANDOFF_KIT_SOURCES := $(foreach lib,$(KIT_SS_LIBS) $(KIT_FF_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
HANDOFF_KIT_COPIES := $(addprefix $(HANDOFF_KIT_DIR)/,$(notdir $(HANDOFF_KIT_SOURCES:.gz=)))
handoff_kit = $(foreach lib,$(1),$(if $(filter $(lib),$(HANDOFF_KIT_SOURCES)),$(HANDOFF_KIT_DIR)/$(notdir $(lib:.gz=)),$(lib)))
HANDOFF_SS_LIBS := $(call handoff_kit,$(KIT_SS_LIBS))
HANDOFF_FF_LIBS := $(call handoff_kit,$(KIT_FF_LIBS))
# the reading check agrees with sign-off within 1% of the 889 ps core period
HANDOFF_TOLERANCE_PS := 8.9
HANDOFF_TOP_SIGNOFF ?= build/signoff/$(TOP_NAME)/report.json
HANDOFF_TILE_SIGNOFF ?= build/signoff/$(TILE)/report.json

# what a session of each level reads, by corner
handoff_signal_layers_$(TILE) := $(TILE_SIGNAL_LAYERS)
handoff_signal_layers_$(TOP_NAME) := $(TOP_SIGNAL_LAYERS)
handoff_lefs_$(TILE) := $(KIT_TECH_LEF) $(KIT_CELL_LEFS)
handoff_lefs_$(TOP_NAME) := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TOP_LEFS)
handoff_libs_$(TILE)_ss := $(HANDOFF_SS_LIBS)
handoff_libs_$(TILE)_ff := $(HANDOFF_FF_LIBS)
handoff_libs_$(TOP_NAME)_ss := $(HANDOFF_SS_LIBS) $(TOP_TILE_VIEWS)/$(TILE)_ss.lib $(HANDOFF_SRAM_LIBS)
handoff_libs_$(TOP_NAME)_ff := $(HANDOFF_FF_LIBS) $(TOP_TILE_VIEWS)/$(TILE)_ff.lib $(HANDOFF_SRAM_LIBS)
handoff_corner_ss := SS (0.63 V, 100 C)
handoff_corner_ff := FF
handoff_views_$(TILE) := $(TILE_DIR)/views
handoff_views_$(TOP_NAME) := $(TOP_DIR)/views
handoff_copies_$(TILE) := $(TILE_DIR)/final/$(TILE).gds $(TILE_DIR)/final/$(TILE).v flow/$(TILE)/slice_place.tcl \
                          $(TILE_DIR)/final/slice_distance.rpt
handoff_copies_$(TOP_NAME) := $(TOP_DIR)/final/$(TOP_NAME).gds $(TOP_DIR)/final/$(TOP_NAME).v
handoff_lib_comment_$(TILE) :=
handoff_lib_comment_$(TOP_NAME) := Arcs through the SRAM macros rest on their typical-only view with a 10% derate and are estimates.
# what a level's timing model is written with, by mode and corner: the top reads each tile by the tile's own model
handoff_cell_libs_ss := $(HANDOFF_SS_LIBS)
handoff_cell_libs_ff := $(HANDOFF_FF_LIBS)
handoff_model_libs_$(TILE) = $(handoff_cell_libs_$(2))
handoff_model_libs_$(TOP_NAME) = $(handoff_cell_libs_$(2)) $(HANDOFF_DIR)/$(TILE)/$(TILE)_$(1)_$(2).lib $(HANDOFF_SRAM_LIBS)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).spef $(1).lef $(notdir $(handoff_copies_$(1))) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).lib \
                $(1)_$(mode)_$(corner).sdc)))
$(TILE_DIR)/final/slice_distance.rpt: $(TILE_DIR)/final/$(TILE).odb ;
$(TOP_DIR)/final/$(TOP_NAME).spef: $(TOP_DIR)/final/$(TOP_NAME).odb ;

# sequential libraries without the gated clock condition
$(HANDOFF_WORK)/stamps/kit: $(HANDOFF_KIT_SOURCES) FORCE
	$(content_stamp)
$(HANDOFF_KIT_COPIES) &: $(HANDOFF_WORK)/stamps/kit
	mkdir -p $(HANDOFF_KIT_DIR)
	for lib in $(HANDOFF_KIT_SOURCES); do \
	    copy=$(HANDOFF_KIT_DIR)/$$(basename $$lib .gz); \
	    zcat -f $$lib | awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && last ~ /timing_type : combinational_fall;/ \
	        { dropped++; last = $$0; next } { print; last = $$0 } END { exit dropped == 0 }' > $$copy \
	        || { rm -f $$copy; echo "no gated clock condition in $$lib"; exit 1; }; \
	done

# abstract and timing views of the routed top, one corner a session, as the tile's
# Only the abstract goes into the hand-off. Its timing models are written below from the hand-off's own SPEF.
TOP_VIEW_FILES := $(TOP_DIR)/views/$(TOP_NAME).lef $(TOP_DIR)/views/$(TOP_NAME)_ss.lib $(TOP_DIR)/views/$(TOP_NAME)_ff.lib
$(TOP_DIR)/stamps/views: $(TOP_DIR)/final/$(TOP_NAME).odb $(TOP_DIR)/final/$(TOP_NAME).spef flow/common/views.tcl \
                         $(TOP_VIEWS) $(TOP_COMMON) FORCE
	$(content_stamp)
$(TOP_VIEW_FILES) &: $(TOP_DIR)/stamps/views
	$(call top_stage,views,$(TOP_DIR)/final/$(TOP_NAME).odb,flow/common/views.tcl,CLOCK_TREE_BUILT=1 CORNER=ss SPEF=$(TOP_DIR)/final/$(TOP_NAME).spef,_ss)
	$(call top_stage,views,$(TOP_DIR)/final/$(TOP_NAME).odb,flow/common/views.tcl,CLOCK_TREE_BUILT=1 CORNER=ff SPEF=$(TOP_DIR)/final/$(TOP_NAME).spef,_ff)
$(TOP_VIEW_FILES): private THREADS = $(HANDOFF_THREADS)

# each level: parasitics as sign-off extracts them, the abstract with its supply pins open,
# copies of the layout, netlist and slice files, and a note of what the folder holds
define handoff_level
$(HANDOFF_WORK)/stamps/$(1)_spef: build/$(1)/final/$(1).def $(handoff_lefs_$(1)) flow/handoff/extract.tcl \
                                  flow/common/kit.mk FORCE
	$$(content_stamp)
$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_WORK)/stamps/$(1)_spef
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	LEFS="$(handoff_lefs_$(1))" DEF=build/$(1)/final/$(1).def SPEF_OUT=$$@ \
	    $$(HANDOFF_TIMER_RUN) flow/handoff/extract.tcl > $(HANDOFF_WORK)/$(1)/extract.log 2>&1 \
	    || { rm -f $$@; tail -20 $(HANDOFF_WORK)/$(1)/extract.log; false; }

$(HANDOFF_WORK)/stamps/$(1)_lef: build/$(1)/final/$(1).odb $(handoff_views_$(1))/$(1).lef flow/handoff/abstract.tcl FORCE
	$$(content_stamp)
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_WORK)/stamps/$(1)_lef
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	DESIGN_IN=build/$(1)/final/$(1).odb LEF_IN=$(handoff_views_$(1))/$(1).lef LEF_OUT=$$@ \
	    SIGNAL_LAYERS=$(handoff_signal_layers_$(1)) $$(PNR_RUN) -log $(HANDOFF_WORK)/$(1)/abstract.log \
	    flow/handoff/abstract.tcl > /dev/null || { rm -f $$@; tail -20 $(HANDOFF_WORK)/$(1)/abstract.log; false; }
	tail -1 $(HANDOFF_WORK)/$(1)/abstract.log

$(HANDOFF_DIR)/$(1)/$(1).spef $(HANDOFF_DIR)/$(1)/$(1).lef: private THREADS = $(HANDOFF_THREADS)

$(HANDOFF_WORK)/stamps/$(1)_copies: $(handoff_copies_$(1)) FORCE
	$$(content_stamp)
$(addprefix $(HANDOFF_DIR)/$(1)/,$(notdir $(handoff_copies_$(1)))) &: $(HANDOFF_WORK)/stamps/$(1)_copies
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(handoff_copies_$(1)) $(HANDOFF_DIR)/$(1)

$(HANDOFF_WORK)/stamps/$(1)_readme: $(call handoff_files,$(1)) build/$(1)/final/$(1).odb flow/handoff/readme.py FORCE
	$$(content_stamp)
$(HANDOFF_DIR)/$(1)/README.rst: $(HANDOFF_WORK)/stamps/$(1)_readme
	$$(PYTHON) flow/handoff/readme.py --level $(1) --database build/$(1)/final/$(1).odb --out $$@ \
	    $(call handoff_files,$(1))
endef

# constraints of each level, mode and corner, with the helper's arrivals resolved on the final database
define handoff_sdc
$(HANDOFF_WORK)/stamps/$(1)_$(2)_$(3)_sdc: build/$(1)/final/$(1).def $(HANDOFF_DIR)/$(1)/$(1).spef constraints/$(1)/$(2).sdc \
                                         flow/handoff/sdc.tcl $(handoff_lefs_$(1)) $(handoff_libs_$(1)_$(3)) FORCE
	$$(content_stamp)
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/stamps/$(1)_$(2)_$(3)_sdc
	mkdir -p $(HANDOFF_WORK)/$(1)
	LEFS="$(handoff_lefs_$(1))" LIBS="$(handoff_libs_$(1)_$(3))" DEF=build/$(1)/final/$(1).def \
	    SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC=constraints/$(1)/$(2).sdc SDC_OUT=$$@ CORNER_NAME="$(handoff_corner_$(3))" \
	    $$(HANDOFF_TIMER_RUN) flow/handoff/sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log 2>&1 \
	    || { rm -f $$@; tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log; false; }
	grep -E '^(\w+: reference|worst setup)' $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log
endef

# timing model of each level, mode and corner, on the hand-off SPEF, one corner a session
# A session with several corners loaded gives the fast model the slow delays, and a model written with one
# mode's constraints leaves out the paths that only another mode times. The layout tool writes the models because
# OpenROAD's writer leaves the derates out of every arc (its tables came out the same with the 5% derates, without
# them and with 50%), so its setup and hold arcs lost the on-chip variation and read the tile's ports up to 11 ps
# (setup) and 24 ps (hold) better than the netlist at SS.
define handoff_model
$(HANDOFF_WORK)/stamps/$(1)_$(2)_$(3)_lib: build/$(1)/final/$(1).def $(HANDOFF_DIR)/$(1)/$(1).spef \
                                         $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc flow/handoff/model.tcl \
                                         $(handoff_lefs_$(1)) $(call handoff_model_libs_$(1),$(2),$(3)) FORCE
	$$(content_stamp)
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib: $(HANDOFF_WORK)/stamps/$(1)_$(2)_$(3)_lib
	mkdir -p $(HANDOFF_WORK)/$(1)
	LEFS="$(handoff_lefs_$(1))" LIBS="$(call handoff_model_libs_$(1),$(2),$(3))" DEF=build/$(1)/final/$(1).def \
	    SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
	    SDC_COPY=$(HANDOFF_WORK)/$(1)/model_$(2)_$(3).sdc LEVEL=$(1) LIBRARY=$(1)_$(2)_$(3) \
	    LIB_COMMENT="$(handoff_lib_comment_$(1))" LIB_OUT=$$@ \
	    $$(PNR_RUN) flow/handoff/model.tcl > $(HANDOFF_WORK)/$(1)/model_$(2)_$(3).log 2>&1 \
	    || { rm -f $$@; tail -20 $(HANDOFF_WORK)/$(1)/model_$(2)_$(3).log; false; }
	grep -E '^worst slack' $(HANDOFF_WORK)/$(1)/model_$(2)_$(3).log
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib: private THREADS = $(HANDOFF_THREADS)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))) $(eval $(call handoff_model,$(level),$(mode),$(corner))))))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)) $(HANDOFF_DIR)/$(level)/README.rst)
handoff: all $(HANDOFF_FILES)

# the folder read alone, as integration reads it, in the open timer
.PHONY: handoff-check handoff-check-damaged handoff-compare
handoff_check_env = STA_RUN="$(HANDOFF_STA_RUN)" SS_LIBS="$(HANDOFF_SS_LIBS)" FF_LIBS="$(HANDOFF_FF_LIBS)" \
                    SRAM_LIBS="$(HANDOFF_SRAM_LIBS)"
handoff-check: handoff
	$(handoff_check_env) bash scripts/handoff_check.sh $(HANDOFF_DIR) $(HANDOFF_WORK)/check

# the same check on damaged copies of the folder, each of which it must fail
handoff-check-damaged: handoff
	$(handoff_check_env) bash scripts/handoff_damage.sh $(HANDOFF_DIR) $(HANDOFF_WORK)/damaged

# the check's figures against the sign-off runs of the same layouts
handoff-compare: handoff-check
	$(PYTHON) scripts/handoff_compare.py --results $(HANDOFF_WORK)/check/results.tsv \
	    --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	    --level $(TOP_NAME) $(HANDOFF_TOP_SIGNOFF) $(TOP_DIR)/final/$(TOP_NAME).def \
	    --level $(TILE) $(HANDOFF_TILE_SIGNOFF) $(TILE_DIR)/final/$(TILE).def

clean:
	rm -rf build/det_tile build/farsund_det build/signoff build/checks build/handoff build/handoff_work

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
