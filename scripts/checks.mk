include tools/tools.mk
include tools/sim.mk
include flow/common/kit.mk

CHECK_DIR := build/checks
CHECK_THREADS := 4

# layouts: the routed one where it exists, else the placed one
check_stage = $(if $(wildcard build/$(1)/final/$(1).def),final,place)
CHECK_TILE_DEF = build/det_tile/$(call check_stage,det_tile)/det_tile.def
CHECK_TILE_NETLIST = build/det_tile/$(call check_stage,det_tile)/det_tile.v
CHECK_TILE_SPEF = $(firstword $(wildcard build/det_tile/final/det_tile.spef build/signoff/det_tile/parasitics/*.spef))
CHECK_TOP_DEF = build/farsund_det/$(call check_stage,farsund_det)/farsund_det.def
CHECK_TOP_NETLIST = build/farsund_det/$(call check_stage,farsund_det)/farsund_det.v
CHECK_TOP_SPEF = $(firstword $(wildcard build/farsund_det/final/farsund_det.spef build/signoff/farsund_det/parasitics/*.spef))
CHECK_SIGNOFF_DIR := build/signoff

# the tile's views and the SRAMs, which the top reads as macros
CHECK_MACRO_ENV = MACRO_LEFS="$(TOP_SRAM_LEFS)" MACRO_LIBS="$(TOP_SRAM_SS_LIBS)" MACRO_FF_LIBS="$(TOP_SRAM_FF_LIBS)" \
                  TILE_LEF=$(TOP_TILE_VIEWS)/det_tile.lef TILE_SS_LIB=$(TOP_TILE_VIEWS)/det_tile_ss.lib \
                  TILE_FF_LIB=$(TOP_TILE_VIEWS)/det_tile_ff.lib

# the supply of the SS corner, at which sign-off judges the drop
CHECK_SUPPLY_MV := 630

# models for simulation
# The platform's cell models carry RVT names, so run-time copies take the LVT and SLVT names of the netlists.
CHECK_CELLS_DIR := $(CHECK_DIR)/cells
CHECK_CELL_SOURCES := $(wildcard $(KIT_PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) \
                      $(KIT_PLATFORM_DIR)/verilog/stdcell/empty.v
CHECK_MACRO_MODELS := tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_128x64.sv
CHECK_RTL_MODELS := tb/cells/ICGx1_ASAP7_75t_L.sv $(CHECK_MACRO_MODELS)
CHECK_RTL = rtl/det_pkg.sv $(sort $(filter-out rtl/det_pkg.sv,$(TOP_RTL) $(TILE_RTL)))

CHECKS := check-sym-port check-flat-timing check-scan-shift check-four-state check-clocks check-vt check-ir check-loop check-slice

.PHONY: checks $(CHECKS)

checks: $(CHECKS)

$(CHECKS): THREADS = $(CHECK_THREADS)
$(CHECKS): SIM_THREADS = $(CHECK_THREADS)

$(CHECK_CELLS_DIR)/.copied: $(CHECK_CELL_SOURCES)
	mkdir -p $(CHECK_CELLS_DIR)
	for vt in L SL; do \
	    for source in $(CHECK_CELL_SOURCES); do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $(CHECK_CELLS_DIR)/$${vt}_$$(basename $$source); \
	    done; \
	done
	touch $@

# the symbol port's own testbench, which toggles sym_ready and stalls on each beat
SYM_PORT_RUNS := +test=toggle +test=beat_stall +test=held_reset
check-sym-port:
	CHECK_THREADS=$(CHECK_THREADS) bash scripts/sym_port.sh $(CHECK_DIR)/sym_port $(SYM_PORT_RUNS)

# flat timing of the top with its sixteen tiles
check-flat-timing:
	PNR_RUN="$(PNR_RUN)" $(CHECK_MACRO_ENV) bash scripts/flat_timing.sh $(CHECK_DIR)/flat_timing \
	    $(CHECK_TOP_NETLIST) $(or $(CHECK_TOP_SPEF),$(CHECK_TOP_DEF)) \
	    $(CHECK_TILE_NETLIST) $(or $(CHECK_TILE_SPEF),$(CHECK_TILE_DEF))

# scan shift through every chain of the netlists
check-scan-shift: $(CHECK_CELLS_DIR)/.copied
	SIM_CHECK_RUN="$(SIM_CHECK_RUN)" bash scripts/scan_shift.sh $(CHECK_DIR)/scan_shift \
	    $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(wildcard $(CHECK_CELLS_DIR)/*.v) $(CHECK_MACRO_MODELS)

# four states from reset, on the RTL and on the netlists
check-four-state: $(CHECK_CELLS_DIR)/.copied
	SIM_CHECK_RUN="$(SIM_CHECK_RUN)" bash scripts/four_state.sh $(CHECK_DIR)/four_state rtl \
	    $(CHECK_RTL) $(CHECK_RTL_MODELS)
	SIM_CHECK_RUN="$(SIM_CHECK_RUN)" bash scripts/four_state.sh $(CHECK_DIR)/four_state netlist \
	    $(wildcard $(CHECK_CELLS_DIR)/*.v) $(CHECK_MACRO_MODELS) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)

# utilization, clock latency and skew of both levels
check-clocks: $(TOP_SRAM_FF_LIBS)
	PNR_RUN="$(PNR_RUN)" $(CHECK_MACRO_ENV) bash scripts/clock_report.sh $(CHECK_DIR)/clocks \
	    $(CHECK_TILE_DEF) $(or $(CHECK_TILE_SPEF),-) $(CHECK_TOP_DEF) $(or $(CHECK_TOP_SPEF),-)

# SLVT share of each level and of the whole
check-vt:
	python3 scripts/vt_share.py $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)

# static drop of each level against its share
check-ir:
	PNR_RUN="$(PNR_RUN)" $(CHECK_MACRO_ENV) python3 scripts/ir_drop.py --out $(CHECK_DIR)/ir \
	    --supply-mv $(CHECK_SUPPLY_MV) \
	    --block-report $(CHECK_SIGNOFF_DIR)/det_tile/report.json --block-def $(CHECK_TILE_DEF) \
	    --block-spef "$(CHECK_TILE_SPEF)" \
	    --top-report $(CHECK_SIGNOFF_DIR)/farsund_det/report.json --top-def $(CHECK_TOP_DEF) \
	    --top-spef "$(CHECK_TOP_SPEF)"

# recurrence loop bound on the bench's workload run
check-loop:
	CHECK_THREADS=$(CHECK_THREADS) bash scripts/loop_check.sh design.json $(CHECK_DIR)/loop $(CHECK_RTL_MODELS)

# slice registers against their sites, in the flow's last report and in the tile's layout
CHECK_SLICE_REPORT = $(or $(firstword $(wildcard $(foreach stage,final route cts place,build/det_tile/$(stage)/slice_distance.rpt))),\
                          build/det_tile/final/slice_distance.rpt)
check-slice:
	python3 scripts/slice_distance.py --report $(CHECK_SLICE_REPORT) --def $(CHECK_TILE_DEF) \
	    --sites build/det_tile/slice/sites.txt

# repeater counts of the routed top, a report and no check
.PHONY: report-repeaters
report-repeaters: $(TOP_DIR)/final/$(TOP_NAME).odb
	mkdir -p $(CHECK_DIR)
	DESIGN_IN=$< $(PNR_RUN) -log $(CHECK_DIR)/repeaters.log scripts/repeaters.tcl > /dev/null
	grep -v '^\[' $(CHECK_DIR)/repeaters.log | grep -v '^generated-by\|^read '

# window of the symbol port at a stage of the top (WINDOW_STAGE, cts by default): setup at SS and hold at FF, each
# corner in a session of its own, with the clock arrivals of the port's registers and the hold buffers behind
# sym_ready; a report and no check
WINDOW_STAGE ?= cts
.PHONY: report-port-window
report-port-window: $(TOP_DIR)/$(WINDOW_STAGE)/$(TOP_NAME).odb $(TOP_SRAM_FF_LIBS)
	mkdir -p $(CHECK_DIR)
	for corner in ss ff; do \
	    $(call top_env,$(WINDOW_STAGE),$<) CORNER=$$corner CLOCK_TREE_BUILT=1 \
	        SPEF=$(if $(filter final,$(WINDOW_STAGE)),$(CHECK_TOP_SPEF)) \
	        WINDOW_OUT=$(CHECK_DIR)/port_window_$(WINDOW_STAGE)_$$corner.rpt \
	        $(PNR_RUN) -log $(CHECK_DIR)/port_window_$(WINDOW_STAGE)_$$corner.log scripts/port_window.tcl > /dev/null \
	        || { tail -5 $(CHECK_DIR)/port_window_$(WINDOW_STAGE)_$$corner.log; exit 1; }; \
	    cat $(CHECK_DIR)/port_window_$(WINDOW_STAGE)_$$corner.rpt; \
	done

# worst input transition of the top's pins at SS by class (macros, tiles, standard cells), on sign-off's SS
# parasitics; a report and no check
.PHONY: report-pin-transitions
report-pin-transitions: $(TOP_DIR)/final/$(TOP_NAME).odb
	mkdir -p $(CHECK_DIR)
	$(call top_env,final,$<) CORNER=ss CLOCK_TREE_BUILT=1 SPEF=build/signoff/farsund_det/parasitics/SS.spef \
	    REPORT_OUT=$(CHECK_DIR)/pin_transitions.rpt \
	    $(PNR_RUN) -log $(CHECK_DIR)/pin_transitions.log scripts/pin_transitions.tcl > /dev/null \
	    || { tail -5 $(CHECK_DIR)/pin_transitions.log; exit 1; }
	cat $(CHECK_DIR)/pin_transitions.rpt

# hold buffers of both levels by the pins that they feed, at a stage (HOLD_STAGE, final by default); a report and
# no check
HOLD_STAGE ?= final
.PHONY: report-hold-buffers
report-hold-buffers: $(TILE_DIR)/$(HOLD_STAGE)/$(TILE).odb $(TOP_DIR)/$(HOLD_STAGE)/$(TOP_NAME).odb
	mkdir -p $(CHECK_DIR)
	for level in $(TILE) $(TOP_NAME); do \
	    DESIGN_IN=build/$$level/$(HOLD_STAGE)/$$level.odb REPORT_OUT=$(CHECK_DIR)/hold_buffers_$${level}_$(HOLD_STAGE).rpt \
	        $(PNR_RUN) -log $(CHECK_DIR)/hold_buffers_$${level}_$(HOLD_STAGE).log scripts/hold_buffers.tcl > /dev/null \
	        || { tail -5 $(CHECK_DIR)/hold_buffers_$${level}_$(HOLD_STAGE).log; exit 1; }; \
	    cat $(CHECK_DIR)/hold_buffers_$${level}_$(HOLD_STAGE).rpt; \
	done
