include tools/tools.mk
include flow/common/kit.mk
include flow/common/stamp.mk

TILE := det_tile
TILE_DIR := build/$(TILE)
TILE_RTL := rtl/det_pkg.sv rtl/det_clock_gate.sv rtl/det_cmac.sv rtl/det_recur.sv rtl/det_tile.sv
TILE_SDC := constraints/$(TILE)/func.sdc
TILE_SIGNAL_LAYERS := M2-M5
TILE_COMMON := flow/common/load.tcl flow/common/kit.mk tools/tools.mk flow/$(TILE).mk $(TILE_SDC)
TILE_REPORTS := flow/common/reports.tcl flow/common/clock_report.tcl flow/$(TILE)/slice_report.tcl

# hold slack kept in hand by the repairs behind the clock tree
# flat timing across the top can read hold inside the tile 4 to 6 ps worse than the tile alone.
TILE_HOLD_MARGIN := 10

# settings that every layout stage reads
tile_env = TOP=$(TILE) SDC=$(TILE_SDC) SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) SCAN_ENABLE=scan_en SCAN_CHAINS=core_clk:0-4 \
           HOLD_MARGIN=$(TILE_HOLD_MARGIN) STAGE_DIR=$(TILE_DIR)/$(1) DESIGN_IN=$(2)
tile_stage = mkdir -p $(TILE_DIR)/$(1) && $(4) $(call tile_env,$(1),$(2)) \
             $(PNR_RUN) -log $(TILE_DIR)/$(1)/$(1)$(5).log $(3) > /dev/null \
             || { tail -20 $(TILE_DIR)/$(1)/$(1)$(5).log; false; }

.PHONY: $(TILE) $(TILE)-synth $(TILE)-floorplan $(TILE)-pdn $(TILE)-scan $(TILE)-gplace $(TILE)-slice \
        $(TILE)-place $(TILE)-cts $(TILE)-grt $(TILE)-route $(TILE)-eco $(TILE)-final $(TILE)-gds \
        $(TILE)-views $(TILE)-equiv $(TILE)-equiv-gplace $(TILE)-picture

$(TILE): $(TILE)-final $(TILE)-gds $(TILE)-views $(TILE)-equiv $(TILE)-picture

# synthesis
$(TILE)-synth: $(TILE_DIR)/synth/$(TILE).v
$(TILE_DIR)/stamps/synth: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl flow/common/kit.mk tools/tools.mk FORCE
	$(content_stamp)
$(TILE_DIR)/synth/$(TILE).v: $(TILE_DIR)/stamps/synth
	mkdir -p $(TILE_DIR)/synth
	$(SYNTH_RUN) $(TILE) $(TILE_DIR)/synth $(TILE_SDC) $(TILE_RTL) 2> $(TILE_DIR)/synth/synth.log \
	    || { tail -20 $(TILE_DIR)/synth/synth.log; false; }
	cat $(TILE_DIR)/synth/counts.rpt

# floorplan: outline, rows, taps, tracks, bands and pins
$(TILE)-floorplan: $(TILE_DIR)/floorplan/$(TILE).odb
$(TILE_DIR)/stamps/floorplan: $(TILE_DIR)/synth/$(TILE).v flow/$(TILE)/floorplan.tcl flow/$(TILE)/bands.tcl \
                              flow/common/scan_cells.tcl $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/floorplan/$(TILE).odb: $(TILE_DIR)/stamps/floorplan
	$(call tile_stage,floorplan,$(TILE_DIR)/synth/$(TILE).v,flow/$(TILE)/floorplan.tcl)
	cat $(TILE_DIR)/floorplan/outline.rpt
$(TILE_DIR)/floorplan/bands.txt: $(TILE_DIR)/floorplan/$(TILE).odb ;

# power grid
$(TILE)-pdn: $(TILE_DIR)/pdn/$(TILE).odb
$(TILE_DIR)/stamps/pdn: $(TILE_DIR)/floorplan/$(TILE).odb flow/$(TILE)/pdn.tcl $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/pdn/$(TILE).odb: $(TILE_DIR)/stamps/pdn
	$(call tile_stage,pdn,$(TILE_DIR)/floorplan/$(TILE).odb,flow/$(TILE)/pdn.tcl)

# scan flops in place of the plain ones
$(TILE)-scan: $(TILE_DIR)/scan/$(TILE).odb
$(TILE_DIR)/stamps/scan: $(TILE_DIR)/pdn/$(TILE).odb flow/common/scan_swap.tcl flow/common/scan_cells.tcl \
                         $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/scan/$(TILE).odb: $(TILE_DIR)/stamps/scan
	$(call tile_stage,scan,$(TILE_DIR)/pdn/$(TILE).odb,flow/common/scan_swap.tcl)
	cat $(TILE_DIR)/scan/scan.rpt

# global placement, chains and the checks of the constraints
$(TILE)-gplace: $(TILE_DIR)/gplace/$(TILE).odb
$(TILE_DIR)/stamps/gplace: $(TILE_DIR)/scan/$(TILE).odb flow/$(TILE)/gplace.tcl flow/common/scan_stitch.tcl \
                           tools/check_log.sh $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/gplace/$(TILE).odb: $(TILE_DIR)/stamps/gplace
	$(call tile_stage,gplace,$(TILE_DIR)/scan/$(TILE).odb,flow/$(TILE)/gplace.tcl)
	$(PNR_LOG_CHECK) $(TILE_DIR)/gplace/gplace.log
	cat $(TILE_DIR)/gplace/chains.rpt

# slice placement
$(TILE)-slice: $(TILE_DIR)/slice/$(TILE).odb
$(TILE_DIR)/stamps/slice: $(TILE_DIR)/gplace/$(TILE).odb $(TILE_DIR)/floorplan/bands.txt flow/$(TILE)/slice_place.tcl \
                          flow/$(TILE)/bands.tcl $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/slice/$(TILE).odb: $(TILE_DIR)/stamps/slice
	$(call tile_stage,slice,$(TILE_DIR)/gplace/$(TILE).odb,flow/$(TILE)/slice_place.tcl,BANDS_FILE=$(TILE_DIR)/floorplan/bands.txt)
$(TILE_DIR)/slice/sites.txt: $(TILE_DIR)/slice/$(TILE).odb ;

# repair, detailed placement, reports and the placed netlist
$(TILE)-place: $(TILE_DIR)/place/$(TILE).odb
$(TILE_DIR)/stamps/place: $(TILE_DIR)/slice/$(TILE).odb $(TILE_DIR)/slice/sites.txt flow/$(TILE)/place.tcl \
                          flow/common/reports.tcl flow/$(TILE)/slice_report.tcl $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/place/$(TILE).odb: $(TILE_DIR)/stamps/place
	$(call tile_stage,place,$(TILE_DIR)/slice/$(TILE).odb,flow/$(TILE)/place.tcl,SITES_FILE=$(TILE_DIR)/slice/sites.txt)
	cat $(TILE_DIR)/place/summary.rpt
$(TILE_DIR)/place/$(TILE).v: $(TILE_DIR)/place/$(TILE).odb ;

# clock tree, repairs after the tree and hold
$(TILE)-cts: $(TILE_DIR)/cts/$(TILE).odb
$(TILE_DIR)/stamps/cts: $(TILE_DIR)/place/$(TILE).odb $(TILE_DIR)/slice/sites.txt flow/$(TILE)/cts.tcl flow/common/scan_order.tcl flow/common/pin_cells.tcl \
                        $(TILE_REPORTS) tools/check_log.sh $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/cts/$(TILE).odb: $(TILE_DIR)/stamps/cts
	$(call tile_stage,cts,$(TILE_DIR)/place/$(TILE).odb,flow/$(TILE)/cts.tcl,SITES_FILE=$(TILE_DIR)/slice/sites.txt)
	$(PNR_LOG_CHECK) $(TILE_DIR)/cts/cts.log
	cat $(TILE_DIR)/cts/summary.rpt

# global route, judged for overflow, and repairs on its wires
$(TILE)-grt: $(TILE_DIR)/grt/$(TILE).odb
$(TILE_DIR)/stamps/grt: $(TILE_DIR)/cts/$(TILE).odb $(TILE_DIR)/slice/sites.txt flow/$(TILE)/grt.tcl \
                        $(TILE_REPORTS) tools/check_log.sh $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/grt/$(TILE).odb: $(TILE_DIR)/stamps/grt
	$(call tile_stage,grt,$(TILE_DIR)/cts/$(TILE).odb,flow/$(TILE)/grt.tcl,SITES_FILE=$(TILE_DIR)/slice/sites.txt CLOCK_TREE_BUILT=1)
	$(PNR_LOG_CHECK) $(TILE_DIR)/grt/grt.log
	cat $(TILE_DIR)/grt/summary.rpt

# detailed route, fillers and the antenna check
$(TILE)-route: $(TILE_DIR)/route/$(TILE).odb
$(TILE_DIR)/stamps/route: $(TILE_DIR)/grt/$(TILE).odb flow/$(TILE)/route.tcl tools/check_log.sh $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/route/$(TILE).odb: $(TILE_DIR)/stamps/route
	$(call tile_stage,route,$(TILE_DIR)/grt/$(TILE).odb,flow/$(TILE)/route.tcl,CLOCK_TREE_BUILT=1)
	$(PNR_LOG_CHECK) $(TILE_DIR)/route/route.log
	cat $(TILE_DIR)/route/route.rpt

# last repairs on the routed tile, on extracted wires
$(TILE)-eco: $(TILE_DIR)/eco/$(TILE).odb
$(TILE_DIR)/stamps/eco: $(TILE_DIR)/route/$(TILE).odb flow/$(TILE)/eco.tcl flow/common/extract.tcl tools/check_log.sh $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/eco/$(TILE).odb: $(TILE_DIR)/stamps/eco
	$(call tile_stage,eco,$(TILE_DIR)/route/$(TILE).odb,flow/$(TILE)/eco.tcl,CLOCK_TREE_BUILT=1)
	$(PNR_LOG_CHECK) $(TILE_DIR)/eco/eco.log
	cat $(TILE_DIR)/eco/eco.rpt

# final database, netlist, parasitics and reports
$(TILE)-final: $(TILE_DIR)/final/$(TILE).odb
$(TILE_DIR)/stamps/final: $(TILE_DIR)/eco/$(TILE).odb $(TILE_DIR)/slice/sites.txt flow/$(TILE)/final.tcl flow/common/extract.tcl \
                          $(TILE_REPORTS) tools/check_log.sh $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/final/$(TILE).odb: $(TILE_DIR)/stamps/final
	$(call tile_stage,final,$(TILE_DIR)/eco/$(TILE).odb,flow/$(TILE)/final.tcl,SITES_FILE=$(TILE_DIR)/slice/sites.txt CLOCK_TREE_BUILT=1)
	$(PNR_LOG_CHECK) $(TILE_DIR)/final/final.log
	cat $(TILE_DIR)/final/summary.rpt
$(TILE_DIR)/final/$(TILE).def $(TILE_DIR)/final/$(TILE).v $(TILE_DIR)/final/$(TILE).spef: $(TILE_DIR)/final/$(TILE).odb ;

# layout merged with the cells' GDS
$(TILE)-gds: $(TILE_DIR)/final/$(TILE).gds
$(TILE_DIR)/stamps/gds: $(TILE_DIR)/final/$(TILE).def flow/common/gds.py flow/common/kit.mk FORCE
	$(content_stamp)
$(TILE_DIR)/final/$(TILE).gds: $(TILE_DIR)/stamps/gds
	DEF_IN=$(TILE_DIR)/final/$(TILE).def GDS_OUT=$@ $(GDS_MERGE_RUN) flow/common/gds.py > $(TILE_DIR)/final/gds.log 2>&1 \
	    || { tail -20 $(TILE_DIR)/final/gds.log; false; }
	tail -3 $(TILE_DIR)/final/gds.log

# picture of the routed tile, its slice registers in the colours of their bands
$(TILE)-picture: $(TILE_DIR)/picture/$(TILE)_slices.png
$(TILE_DIR)/stamps/picture: $(TILE_DIR)/final/$(TILE).def $(TILE_DIR)/slice/sites.txt $(TILE_DIR)/floorplan/bands.txt \
                            flow/$(TILE)/slice_picture.tcl flow/common/kit.mk tools/tools.mk flow/$(TILE).mk FORCE
	$(content_stamp)
$(TILE_DIR)/picture/$(TILE)_slices.png: $(TILE_DIR)/stamps/picture
	mkdir -p $(TILE_DIR)/picture
	DEF_IN=$(TILE_DIR)/final/$(TILE).def SITES_FILE=$(TILE_DIR)/slice/sites.txt BANDS_FILE=$(TILE_DIR)/floorplan/bands.txt \
	    PICTURE=$@ PICTURE_WIDTH=560 $(VIEWER_RUN) flow/$(TILE)/slice_picture.tcl > $(TILE_DIR)/picture/picture.log 2>&1 \
	    || { tail -20 $(TILE_DIR)/picture/picture.log; false; }

# abstract and timing views of the routed tile for the top, one corner a session
tile_view_env = SPEF=$(TILE_DIR)/final/$(TILE).spef CLOCK_TREE_BUILT=1
$(TILE)-views: $(TILE_DIR)/views/$(TILE).lef $(TILE_DIR)/views/$(TILE)_ss.lib $(TILE_DIR)/views/$(TILE)_tt.lib \
               $(TILE_DIR)/views/$(TILE)_ff.lib
$(TILE_DIR)/stamps/views: $(TILE_DIR)/final/$(TILE).odb $(TILE_DIR)/final/$(TILE).spef flow/common/views.tcl \
                         $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/views/$(TILE).lef $(TILE_DIR)/views/$(TILE)_ss.lib $(TILE_DIR)/views/$(TILE)_tt.lib \
$(TILE_DIR)/views/$(TILE)_ff.lib &: $(TILE_DIR)/stamps/views
	$(call tile_stage,views,$(TILE_DIR)/final/$(TILE).odb,flow/common/views.tcl,$(tile_view_env) CORNER=ss,_ss)
	$(call tile_stage,views,$(TILE_DIR)/final/$(TILE).odb,flow/common/views.tcl,$(tile_view_env) CORNER=tt,_tt)
	$(call tile_stage,views,$(TILE_DIR)/final/$(TILE).odb,flow/common/views.tcl,$(tile_view_env) CORNER=ff,_ff)

# equivalence of the final netlist and the RTL, with scan_en held low and the scan outputs left out
$(TILE)-equiv: $(TILE_DIR)/equiv/pass
$(TILE_DIR)/stamps/equiv: $(TILE_DIR)/final/$(TILE).v $(TILE_DIR)/synth/$(TILE).v $(TILE_RTL) tools/equiv.sh \
                          tools/equiv.yaml FORCE
	$(content_stamp)
$(TILE_DIR)/equiv/pass: $(TILE_DIR)/stamps/equiv
	rm -f $@
	EQUIV_CLOCKS=core_clk EQUIV_CONSTANTS="scan_en: 0" EQUIV_SCAN_OUT=scan_out SYNTH_STAGES=$(TILE_DIR)/synth/stages \
	    $(EQUIV_RUN) $(TILE) $(TILE_DIR)/equiv $(TILE_DIR)/final/$(TILE).v $(TILE_RTL)
	touch $@

# the same proof on the globally placed netlist, the last one that CI builds
$(TILE)-equiv-gplace: $(TILE_DIR)/equiv_gplace/pass
$(TILE_DIR)/gplace/$(TILE).v: $(TILE_DIR)/gplace/$(TILE).odb ;
$(TILE_DIR)/stamps/equiv_gplace: $(TILE_DIR)/gplace/$(TILE).v $(TILE_DIR)/synth/$(TILE).v $(TILE_RTL) tools/equiv.sh \
                                 tools/equiv.yaml FORCE
	$(content_stamp)
$(TILE_DIR)/equiv_gplace/pass: $(TILE_DIR)/stamps/equiv_gplace
	rm -f $@
	EQUIV_CLOCKS=core_clk EQUIV_CONSTANTS="scan_en: 0" EQUIV_SCAN_OUT=scan_out SYNTH_STAGES=$(TILE_DIR)/synth/stages \
	    $(EQUIV_RUN) $(TILE) $(TILE_DIR)/equiv_gplace $(TILE_DIR)/gplace/$(TILE).v $(TILE_RTL)
	touch $@
