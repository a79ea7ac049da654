source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# layers
# signals keep to M2 to M5 and leave M1 to the cell pins and rails. The clock trunks take M4 and M5, whose
# resistance the tree was built for.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M5 0.3

# global route
# the log check fails the stage where an edge is left without free tracks or an area is beyond what detailed
# routing can fill, before any detailed route.
global_route -congestion_report_file [file join $out_dir congestion.rpt] -verbose

# repairs on the routed wires, then the routes of what they changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_vt_swap
set hold_margin $::env(HOLD_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# overflow against the adjusted capacity, from the congestion report
set edges 0
set overflow 0
set congestion [open [file join $out_dir congestion.rpt]]
while {[gets $congestion line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
        incr edges
        incr overflow $tracks
    }
}
close $congestion

# reports
estimate_parasitics -global_routing
source flow/common/reports.tcl
set summary [open [file join $out_dir summary.rpt] a]
puts $summary [format "overflow                 %8d tracks on %d gcell edges" $overflow $edges]
close $summary
source flow/common/clock_report.tcl
source flow/det_tile/slice_report.tcl

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
