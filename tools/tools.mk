ifndef TOOLS_MK
TOOLS_MK := 1

# threads for every run
THREADS ?= 8

# synthesis: $(SYNTH_RUN) TOP OUT_DIR SDC SOURCES..
SYNTH := gatesyn
SYNTH_RUN = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# layout: $(PNR_RUN) SCRIPT, with the stage's settings in the environment
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# log findings that fail a layout stage: $(PNR_LOG_CHECK) LOG..
PNR_LOG_CHECK = bash tools/check_log.sh

# equivalence: $(EQUIV_RUN) TOP WORK_DIR NETLIST SOURCES..
EQUIV := eqcheck
EQUIV_RUN = THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(EQUIV) bash tools/equiv.sh

# four-state simulation
SIM := poppy

# pictures, which the layout tool does not draw
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit

# GDS merge: $(GDS_MERGE_RUN) SCRIPT, with DEF_IN and GDS_OUT in the environment
GDS_MERGE := klayout
GDS_MERGE_RUN = $(GDS_MERGE) -zz -r

# settings of the layout tool that the top's stages source
PNR_SETTINGS := tools/pnr_settings.tcl
export PNR_SETTINGS

endif
