source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
write_verilog -remove_cells $::env(KIT_FILL_CELLS) [file join $out_dir $::env(TOP).v]

# extracted wires, with the cut layers' resistances
source flow/common/extract.tcl
extract_wires [file join $out_dir $::env(TOP).spef]

# reports, and hold with the scan paths as the shift mode times them
source flow/common/reports.tcl
unset_case_analysis [get_ports scan_en]
set scan_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports scan_en]
set summary [open [file join $out_dir summary.rpt] a]
puts $summary [format "hold with scan paths     %8.1f ps" $scan_hold]
close $summary
source flow/common/clock_report.tcl
source flow/det_tile/slice_report.tcl
