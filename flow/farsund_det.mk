include tools/tools.mk
include flow/common/kit.mk
include flow/common/stamp.mk

TOP_NAME := farsund_det
TOP_DIR := build/$(TOP_NAME)
TOP_RTL := rtl/det_pkg.sv rtl/det_sync.sv rtl/det_clock_gate.sv rtl/det_skid_buffer.sv \
           rtl/det_sram_64x256.sv rtl/det_rf_128x64.sv rtl/det_ring_node.sv rtl/det_gram_store.sv \
           rtl/det_iter_store.sv rtl/det_bcast.sv rtl/det_seq.sv rtl/det_mf_in.sv rtl/det_sym_out.sv \
           rtl/det_loop_check.sv rtl/farsund_det.sv
TOP_SDC := constraints/$(TOP_NAME)/func.sdc
TOP_SIGNAL_LAYERS := M2-M7
TOP_COMMON := flow/common/load.tcl flow/common/kit.mk tools/tools.mk flow/$(TOP_NAME).mk $(TOP_SDC)
TOP_COMMON += $(PNR_SETTINGS)
TOP_REPORTS := flow/common/reports.tcl flow/common/clock_report.tcl

# the tile is a macro here, by the views that the tile flow writes
TOP_TILE_VIEWS := build/det_tile/views
# The SRAMs have a typical view only, which serves both corners. The FF corner reads a run-time copy under a
# library name of its own, because one library can't be read into two corners.
TOP_SRAMS := fakeram7_64x256 fakeregfile_128x64
TOP_SRAM_LEFS := $(foreach sram,$(TOP_SRAMS),$(KIT_PLATFORM_DIR)/lef/$(sram).lef)
TOP_SRAM_SS_LIBS := $(foreach sram,$(TOP_SRAMS),$(KIT_LIB_DIR)/$(sram).lib)
TOP_SRAM_FF_LIBS := $(foreach sram,$(TOP_SRAMS),$(TOP_DIR)/srams/$(sram)_ff.lib)
TOP_LEFS := $(TOP_SRAM_LEFS) $(TOP_TILE_VIEWS)/det_tile.lef
TOP_SS_LIBS := $(TOP_TILE_VIEWS)/det_tile_ss.lib $(TOP_SRAM_SS_LIBS)
TOP_FF_LIBS := $(TOP_TILE_VIEWS)/det_tile_ff.lib $(TOP_SRAM_FF_LIBS)
TOP_VIEWS := $(TOP_TILE_VIEWS)/det_tile.lef $(TOP_TILE_VIEWS)/det_tile_ss.lib $(TOP_TILE_VIEWS)/det_tile_ff.lib \
             $(TOP_SRAM_FF_LIBS)
TOP_TILE_GDS := build/det_tile/final/det_tile.gds

# settings that every layout stage reads
top_env = TOP=$(TOP_NAME) SDC=$(TOP_SDC) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) STAGE_DIR=$(TOP_DIR)/$(1) DESIGN_IN=$(2) \
          PNR_SETTINGS="$(PNR_SETTINGS)" \
          EXTRA_LEFS="$(TOP_LEFS)" EXTRA_SS_LIBS="$(TOP_SS_LIBS)" EXTRA_FF_LIBS="$(TOP_FF_LIBS)" \
          SCAN_ENABLE=scan_en SCAN_CHAINS="core_clk:80-94 ring_clk:95" SCAN_NOT_LAST='*stage1*'
top_stage = mkdir -p $(TOP_DIR)/$(1) && $(4) $(call top_env,$(1),$(2)) \
            $(PNR_RUN) -log $(TOP_DIR)/$(1)/$(1)$(5).log $(3) > /dev/null \
            || { tail -20 $(TOP_DIR)/$(1)/$(1)$(5).log; false; }

.PHONY: $(TOP_NAME) $(TOP_NAME)-synth $(TOP_NAME)-floorplan $(TOP_NAME)-pdn $(TOP_NAME)-scan $(TOP_NAME)-gplace \
        $(TOP_NAME)-place $(TOP_NAME)-cts $(TOP_NAME)-grt $(TOP_NAME)-route $(TOP_NAME)-eco $(TOP_NAME)-final \
        $(TOP_NAME)-gds $(TOP_NAME)-picture

$(TOP_NAME): $(TOP_NAME)-final $(TOP_NAME)-gds $(TOP_NAME)-picture

# SRAM views for the FF corner
$(TOP_DIR)/srams/%_ff.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(dir $@)
	sed 's/^library(\(.*\))/library(\1_ff)/' $< > $@

# synthesis of the top's own logic, the tile and the SRAMs by their Liberty
$(TOP_NAME)-synth: $(TOP_DIR)/synth/$(TOP_NAME).v
$(TOP_DIR)/stamps/synth: $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) tools/synth.tcl flow/common/kit.mk tools/tools.mk FORCE
	$(content_stamp)
$(TOP_DIR)/synth/$(TOP_NAME).v: $(TOP_DIR)/stamps/synth
	mkdir -p $(TOP_DIR)/synth
	KIT_SS_LIBS="$(KIT_SS_LIBS) $(TOP_SS_LIBS)" KIT_CELL_LEFS="$(KIT_CELL_LEFS) $(TOP_LEFS)" \
	    $(SYNTH_RUN) $(TOP_NAME) $(TOP_DIR)/synth $(TOP_SDC) $(TOP_RTL) 2> $(TOP_DIR)/synth/synth.log
	cat $(TOP_DIR)/synth/counts.rpt

# floorplan: die, tiles, macros, rows, taps, keep-outs and pins
$(TOP_NAME)-floorplan: $(TOP_DIR)/floorplan/$(TOP_NAME).odb
$(TOP_DIR)/stamps/floorplan: $(TOP_DIR)/synth/$(TOP_NAME).v flow/$(TOP_NAME)/floorplan.tcl $(TOP_VIEWS) \
                             $(TOP_COMMON) FORCE
	$(content_stamp)
$(TOP_DIR)/floorplan/$(TOP_NAME).odb: $(TOP_DIR)/stamps/floorplan
	$(call top_stage,floorplan,$(TOP_DIR)/synth/$(TOP_NAME).v,flow/$(TOP_NAME)/floorplan.tcl)
	cat $(TOP_DIR)/floorplan/floorplan.rpt

# power grid
$(TOP_NAME)-pdn: $(TOP_DIR)/pdn/$(TOP_NAME).odb
$(TOP_DIR)/stamps/pdn: $(TOP_DIR)/floorplan/$(TOP_NAME).odb flow/$(TOP_NAME)/pdn.tcl $(TOP_COMMON) FORCE
	$(content_stamp)
$(TOP_DIR)/pdn/$(TOP_NAME).odb: $(TOP_DIR)/stamps/pdn
	$(call top_stage,pdn,$(TOP_DIR)/floorplan/$(TOP_NAME).odb,flow/$(TOP_NAME)/pdn.tcl)

# scan flops in place of the plain ones
$(TOP_NAME)-scan: $(TOP_DIR)/scan/$(TOP_NAME).odb
$(TOP_DIR)/stamps/scan: $(TOP_DIR)/pdn/$(TOP_NAME).odb flow/common/scan_swap.tcl flow/common/scan_cells.tcl \
                        $(TOP_COMMON) FORCE
	$(content_stamp)
$(TOP_DIR)/scan/$(TOP_NAME).odb: $(TOP_DIR)/stamps/scan
	$(call top_stage,scan,$(TOP_DIR)/pdn/$(TOP_NAME).odb,flow/common/scan_swap.tcl)
	cat $(TOP_DIR)/scan/scan.rpt

# global placement and chains
$(TOP_NAME)-gplace: $(TOP_DIR)/gplace/$(TOP_NAME).odb
$(TOP_DIR)/stamps/gplace: $(TOP_DIR)/scan/$(TOP_NAME).odb flow/$(TOP_NAME)/gplace.tcl flow/common/scan_stitch.tcl \
                          tools/check_log.sh $(TOP_COMMON) FORCE
	$(content_stamp)
$(TOP_DIR)/gplace/$(TOP_NAME).odb: $(TOP_DIR)/stamps/gplace
	$(call top_stage,gplace,$(TOP_DIR)/scan/$(TOP_NAME).odb,flow/$(TOP_NAME)/gplace.tcl)
	$(PNR_LOG_CHECK) $(TOP_DIR)/gplace/gplace.log
	cat $(TOP_DIR)/gplace/chains.rpt

# repair, detailed placement and reports
$(TOP_NAME)-place: $(TOP_DIR)/place/$(TOP_NAME).odb
$(TOP_DIR)/stamps/place: $(TOP_DIR)/gplace/$(TOP_NAME).odb flow/$(TOP_NAME)/place.tcl flow/common/pin_cells.tcl $(TOP_REPORTS) $(TOP_COMMON) FORCE
	$(content_stamp)
$(TOP_DIR)/place/$(TOP_NAME).odb: $(TOP_DIR)/stamps/place
	$(call top_stage,place,$(TOP_DIR)/gplace/$(TOP_NAME).odb,flow/$(TOP_NAME)/place.tcl)
	cat $(TOP_DIR)/place/summary.rpt

# clock trees, their balance against the tiles, and the repairs after them
$(TOP_NAME)-cts: $(TOP_DIR)/cts/$(TOP_NAME).odb
$(TOP_DIR)/stamps/cts: $(TOP_DIR)/place/$(TOP_NAME).odb flow/$(TOP_NAME)/cts.tcl flow/$(TOP_NAME)/clock_balance.tcl \
                       flow/common/scan_order.tcl flow/common/pin_cells.tcl \
                       $(TOP_REPORTS) tools/check_log.sh $(TOP_COMMON) FORCE
	$(content_stamp)
$(TOP_DIR)/cts/$(TOP_NAME).odb: $(TOP_DIR)/stamps/cts
	$(call top_stage,cts,$(TOP_DIR)/place/$(TOP_NAME).odb,flow/$(TOP_NAME)/cts.tcl)
	$(PNR_LOG_CHECK) $(TOP_DIR)/cts/cts.log
	cat $(TOP_DIR)/cts/summary.rpt

# global route, judged for overflow, and repairs on its wires
# The tile's global route leaves no part of the die beyond what detailed routing can fill. The top's is held to
# release 1.2's 3.0% of the die, which it detail-routed clean; the router's checks after detailed routing judge it.
TOP_GRT_FULL_PCT := 3.0
$(TOP_NAME)-grt: $(TOP_DIR)/grt/$(TOP_NAME).odb
$(TOP_DIR)/stamps/grt: $(TOP_DIR)/cts/$(TOP_NAME).odb flow/$(TOP_NAME)/grt.tcl $(TOP_REPORTS) tools/check_log.sh $(TOP_COMMON) FORCE
	$(content_stamp)
$(TOP_DIR)/grt/$(TOP_NAME).odb: $(TOP_DIR)/stamps/grt
	$(call top_stage,grt,$(TOP_DIR)/cts/$(TOP_NAME).odb,flow/$(TOP_NAME)/grt.tcl,CLOCK_TREE_BUILT=1)
	GRT_FULL_PCT=$(TOP_GRT_FULL_PCT) $(PNR_LOG_CHECK) $(TOP_DIR)/grt/grt.log
	cat $(TOP_DIR)/grt/summary.rpt

# detailed route, fillers and the antenna check
$(TOP_NAME)-route: $(TOP_DIR)/route/$(TOP_NAME).odb
$(TOP_DIR)/stamps/route: $(TOP_DIR)/grt/$(TOP_NAME).odb flow/$(TOP_NAME)/route.tcl tools/check_log.sh $(TOP_COMMON) FORCE
	$(content_stamp)
$(TOP_DIR)/route/$(TOP_NAME).odb: $(TOP_DIR)/stamps/route
	$(call top_stage,route,$(TOP_DIR)/grt/$(TOP_NAME).odb,flow/$(TOP_NAME)/route.tcl,CLOCK_TREE_BUILT=1)
	$(PNR_LOG_CHECK) $(TOP_DIR)/route/route.log
	cat $(TOP_DIR)/route/route.rpt

# last repairs on the routed top, on extracted wires, with both corners, then the hold buffers behind sym_ready
# trimmed at FF alone, then setup with SS alone
$(TOP_NAME)-eco: $(TOP_DIR)/eco/$(TOP_NAME).odb
$(TOP_DIR)/stamps/eco: $(TOP_DIR)/route/$(TOP_NAME).odb flow/$(TOP_NAME)/eco.tcl flow/common/extract.tcl \
                       flow/$(TOP_NAME)/port_hold.tcl \
                       tools/check_log.sh $(TOP_COMMON) FORCE
	$(content_stamp)
$(TOP_DIR)/eco/$(TOP_NAME).odb: $(TOP_DIR)/stamps/eco
	$(call top_stage,eco,$(TOP_DIR)/route/$(TOP_NAME).odb,flow/$(TOP_NAME)/eco.tcl,CLOCK_TREE_BUILT=1)
	$(call top_stage,eco,$(TOP_DIR)/eco/$(TOP_NAME).odb,flow/$(TOP_NAME)/port_hold.tcl,CLOCK_TREE_BUILT=1 CORNER=ff,_ff)
	$(call top_stage,eco,$(TOP_DIR)/eco/$(TOP_NAME).odb,flow/$(TOP_NAME)/eco.tcl,CLOCK_TREE_BUILT=1 CORNER=ss,_ss)
	$(PNR_LOG_CHECK) $(TOP_DIR)/eco/eco.log $(TOP_DIR)/eco/eco_ff.log $(TOP_DIR)/eco/eco_ss.log
	cat $(TOP_DIR)/eco/eco.rpt

# final database, netlist, parasitics and reports
$(TOP_NAME)-final: $(TOP_DIR)/final/$(TOP_NAME).odb
$(TOP_DIR)/stamps/final: $(TOP_DIR)/eco/$(TOP_NAME).odb flow/$(TOP_NAME)/final.tcl flow/common/extract.tcl \
                         $(TOP_REPORTS) tools/check_log.sh $(TOP_COMMON) FORCE
	$(content_stamp)
$(TOP_DIR)/final/$(TOP_NAME).odb: $(TOP_DIR)/stamps/final
	$(call top_stage,final,$(TOP_DIR)/eco/$(TOP_NAME).odb,flow/$(TOP_NAME)/final.tcl,CLOCK_TREE_BUILT=1)
	$(PNR_LOG_CHECK) $(TOP_DIR)/final/final.log
	cat $(TOP_DIR)/final/summary.rpt
$(TOP_DIR)/final/$(TOP_NAME).def $(TOP_DIR)/final/$(TOP_NAME).v: $(TOP_DIR)/final/$(TOP_NAME).odb ;

# layout merged with the tiles' and the cells' GDS; the SRAMs have no layout and stay empty
$(TOP_NAME)-gds: $(TOP_DIR)/final/$(TOP_NAME).gds
$(TOP_DIR)/stamps/gds: $(TOP_DIR)/final/$(TOP_NAME).def $(TOP_TILE_GDS) flow/common/gds.py flow/common/kit.mk FORCE
	$(content_stamp)
$(TOP_DIR)/final/$(TOP_NAME).gds: $(TOP_DIR)/stamps/gds
	DEF_IN=$(TOP_DIR)/final/$(TOP_NAME).def GDS_OUT=$@ EXTRA_LEFS="$(TOP_LEFS)" EXTRA_GDS=$(TOP_TILE_GDS) GDS_ALLOW_EMPTY='fake.*' \
	    $(GDS_MERGE_RUN) flow/common/gds.py > $(TOP_DIR)/final/gds.log 2>&1 || { tail -20 $(TOP_DIR)/final/gds.log; false; }
	tail -3 $(TOP_DIR)/final/gds.log

# picture of the routed top, the supply left out and the macros outlined and named
$(TOP_NAME)-picture: $(TOP_DIR)/picture/$(TOP_NAME).png
$(TOP_DIR)/stamps/picture: $(TOP_DIR)/final/$(TOP_NAME).def $(TOP_LEFS) flow/common/picture.tcl flow/common/kit.mk \
                           tools/tools.mk flow/$(TOP_NAME).mk FORCE
	$(content_stamp)
$(TOP_DIR)/picture/$(TOP_NAME).png: $(TOP_DIR)/stamps/picture
	mkdir -p $(TOP_DIR)/picture
	DEF_IN=$(TOP_DIR)/final/$(TOP_NAME).def PICTURE=$@ PICTURE_WIDTH=800 EXTRA_LEFS="$(TOP_LEFS)" \
	    $(VIEWER_RUN) flow/common/picture.tcl > $(TOP_DIR)/picture/picture.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/picture/picture.log; false; }
