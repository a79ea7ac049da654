include tools/tools.mk
include flow/common/kit.mk
include flow/common/stamp.mk

TILE := det_tile
TILE_DIR := build/$(TILE)
TILE_RTL := rtl/det_pkg.sv rtl/det_clock_gate.sv rtl/det_cmac.sv rtl/det_recur.sv rtl/det_tile.sv
TILE_SDC := constraints/$(TILE)/func.sdc
TILE_SIGNAL_LAYERS := M2-M5
TILE_COMMON := flow/common/load.tcl flow/common/kit.mk tools/tools.mk

# settings that every layout stage reads
tile_env = TOP=$(TILE) SDC=$(TILE_SDC) SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) SCAN_ENABLE=scan_en SCAN_CHAINS=core_clk:0-4 \
           STAGE_DIR=$(TILE_DIR)/$(1) DESIGN_IN=$(2)
tile_stage = mkdir -p $(TILE_DIR)/$(1) && $(4) $(call tile_env,$(1),$(2)) \
             $(PNR_RUN) -log $(TILE_DIR)/$(1)/$(1)$(5).log $(3) > /dev/null \
             || { tail -20 $(TILE_DIR)/$(1)/$(1)$(5).log; false; }

.PHONY: $(TILE) $(TILE)-synth $(TILE)-floorplan $(TILE)-pdn $(TILE)-scan $(TILE)-gplace $(TILE)-slice \
        $(TILE)-place $(TILE)-views $(TILE)-equiv $(TILE)-equiv-gplace $(TILE)-picture

$(TILE): $(TILE)-place $(TILE)-views $(TILE)-equiv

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
                              flow/common/scan_cells.tcl $(TILE_COMMON) $(TILE_SDC) FORCE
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
                           tools/check_log.sh $(TILE_COMMON) $(TILE_SDC) FORCE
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
                          flow/common/reports.tcl $(TILE_COMMON) FORCE
	$(content_stamp)
$(TILE_DIR)/place/$(TILE).odb: $(TILE_DIR)/stamps/place
	$(call tile_stage,place,$(TILE_DIR)/slice/$(TILE).odb,flow/$(TILE)/place.tcl,SITES_FILE=$(TILE_DIR)/slice/sites.txt)
	cat $(TILE_DIR)/place/summary.rpt
$(TILE_DIR)/place/$(TILE).v: $(TILE_DIR)/place/$(TILE).odb ;

# picture of the placed tile
$(TILE)-picture: $(TILE_DIR)/place/$(TILE).png
$(TILE_DIR)/place/$(TILE).png: $(TILE_DIR)/place/$(TILE).odb flow/common/picture.tcl
	DEF_IN=$(TILE_DIR)/place/$(TILE).def PICTURE=$@ $(VIEWER_RUN) flow/common/picture.tcl > $(TILE_DIR)/place/picture.log

# abstract views for the top, one corner a session
$(TILE)-views: $(TILE_DIR)/views/$(TILE).lef $(TILE_DIR)/views/$(TILE)_ss.lib $(TILE_DIR)/views/$(TILE)_ff.lib
$(TILE_DIR)/stamps/views: $(TILE_DIR)/place/$(TILE).odb flow/common/views.tcl $(TILE_COMMON) $(TILE_SDC) FORCE
	$(content_stamp)
$(TILE_DIR)/views/$(TILE).lef $(TILE_DIR)/views/$(TILE)_ss.lib $(TILE_DIR)/views/$(TILE)_ff.lib &: $(TILE_DIR)/stamps/views
	$(call tile_stage,views,$(TILE_DIR)/place/$(TILE).odb,flow/common/views.tcl,CORNER=ss,_ss)
	$(call tile_stage,views,$(TILE_DIR)/place/$(TILE).odb,flow/common/views.tcl,CORNER=ff,_ff)

# equivalence of the placed netlist and the RTL, with scan_en held low and the scan outputs left out
$(TILE)-equiv: $(TILE_DIR)/equiv/pass
$(TILE_DIR)/stamps/equiv: $(TILE_DIR)/place/$(TILE).v $(TILE_DIR)/synth/$(TILE).v $(TILE_RTL) tools/equiv.sh \
                          tools/equiv.yaml FORCE
	$(content_stamp)
$(TILE_DIR)/equiv/pass: $(TILE_DIR)/stamps/equiv
	rm -f $@
	EQUIV_CLOCKS=core_clk EQUIV_CONSTANTS="scan_en: 0" EQUIV_SCAN_OUT=scan_out SYNTH_STAGES=$(TILE_DIR)/synth/stages \
	    $(EQUIV_RUN) $(TILE) $(TILE_DIR)/equiv $(TILE_DIR)/place/$(TILE).v $(TILE_RTL)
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
