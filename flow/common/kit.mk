ifndef KIT_MK
KIT_MK := 1

# ASAP7 cells, LVT first and SLVT beside it
KIT_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_PLATFORM_DIR)/lib/NLDM
KIT_VTS := LVT SLVT
kit_libs = $(foreach vt,$(KIT_VTS),$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))

KIT_SS_LIBS := $(call kit_libs,SS)
KIT_TT_LIBS := $(call kit_libs,TT)
KIT_FF_LIBS := $(call kit_libs,FF)
KIT_TECH_LEF := $(KIT_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# flops with only Q (DFFHQx4), a falling edge or an asynchronous set or clear have no scan twin, so synthesis
# keeps to DFFHQN. Scan flops and clock gates come only from the scan swap and the RTL's own wrappers.
KIT_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG*
KIT_TIE_CELLS := TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H

# clock trees in the main threshold, fillers and the cell GDS
KIT_CLOCK_ROOT := BUFx12f_ASAP7_75t_L
KIT_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
KIT_FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
KIT_RC_RULES := $(KIT_PLATFORM_DIR)/rcx_patterns.rules
KIT_LAYOUT_TECH := $(KIT_PLATFORM_DIR)/KLayout/asap7.lyt
KIT_CELL_GDS := $(KIT_PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

export KIT_PLATFORM_DIR KIT_SS_LIBS KIT_TT_LIBS KIT_FF_LIBS KIT_TECH_LEF KIT_CELL_LEFS KIT_DONT_USE KIT_TIE_CELLS \
       KIT_CLOCK_ROOT KIT_CLOCK_BUFFERS KIT_FILL_CELLS KIT_RC_RULES KIT_LAYOUT_TECH KIT_CELL_GDS

endif
