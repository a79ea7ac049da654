source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# settings of the layout tool, kept with the tools
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

set_dont_use {*xp*_ASAP7_* *x1p*_ASAP7_* HB*}

# layers
# Signals take M2 to M7 and leave M1 to the cell pins and rails. Over the tiles only M7 is free, since their view
# blocks M1 to M6. The clock trunk runs on M6 and M7, whose resistance the tree was built for.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M7
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M7 0.2

# global route, which stops on overflow
global_route -congestion_report_file [file join $out_dir congestion.rpt] -verbose

# repairs on the routed wires, then the routes of what they changed
# hold is repaired once with scan_en free, so that the chain hops from QN to SI hold in the shift mode too.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -skip_vt_swap {*}$::setup_repair_options

# hold on the tree stage's estimate of the wires
# The global router's estimate put a leaf branch of a tap's tree up to 60 ps later at SS than extraction found it
# once routed, while the SRAMs' clocks, which leave the trunk higher up, moved far less. Repaired on that estimate,
# the reads from the register files took about 2,400 hold buffers that the routed layout did not need.
estimate_parasitics -placement
set hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# reports
estimate_parasitics -global_routing
source flow/common/reports.tcl
source flow/common/clock_report.tcl

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
