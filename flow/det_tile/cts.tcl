source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# clock wires
# the tree is estimated on M5, whose resistance is close to that of the M4 and M5 wires that its trunk takes, in
# place of the platform's mean of all layers.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M5

# clock tree from the south edge pin, gated branches included
# the tree builder sizes the clock gates by their loads and took SLVT gates for twelve of the sixteen, so SLVT is
# kept from it and the whole tree stays in the main threshold.
set fast_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $fast_cells
clock_tree_synthesis -root_buf $::env(KIT_CLOCK_ROOT) -buf_list $::env(KIT_CLOCK_BUFFERS) \
    -max_skew 15 -max_slew 50 -apply_ndr none
unset_dont_use $fast_cells
report_cts -out_file [file join $out_dir cts.rpt]

# a buffer at the clock pin, for the timing views
source flow/common/pin_cells.tcl
buffer_at_pin core_clk $::env(KIT_CLOCK_ROOT)
detailed_placement

# port budgets against the built tree
# the SDC is read again so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# chains in tree order
source flow/common/scan_order.tcl
estimate_parasitics -placement

# repairs
repair_design
repair_timing -setup -setup_margin 0 -skip_vt_swap
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0
}

# hold at FF, with the scan paths
# scan_en is freed for this repair so that the chain hops from QN to SI are timed too, as in the shift mode.
set hold_margin $::env(HOLD_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# legal places for the tree and the repairs, slice registers held
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
source flow/common/reports.tcl
source flow/common/clock_report.tcl
source flow/det_tile/slice_report.tcl

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
