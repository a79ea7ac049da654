source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
write_verilog -remove_cells $::env(KIT_FILL_CELLS) [file join $out_dir $::env(TOP).v]

# extracted wires
source flow/common/extract.tcl
extract_wires [file join $out_dir $::env(TOP).spef]

# reports, and hold with the scan paths as the shift mode times them
source flow/common/reports.tcl
unset_case_analysis [get_ports scan_en]
set scan_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports scan_en]
set summary [open [file join $out_dir summary.rpt] a]
puts $summary [format "worst hold, scan paths   %8.1f ps" $scan_hold]
close $summary
source flow/common/clock_report.tcl

# static drop
# The grid is fed over its M9 pins, and the tiles' views carry no power, so the figure covers the spine's cells
# and the SRAMs alone. M8 and M9 need the extraction rules' resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set summary [open [file join $out_dir summary.rpt] a]
foreach net {VDD VSS} {
    set voltages [file join $out_dir $net.csv]
    with_output_to_variable drop { analyze_power_grid -net $net -corner ss -voltage_file $voltages }
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $drop -> percent]} { error "no drop reported for $net" }
    puts $summary [format "static drop on %-3s        %8.2f %% (tiles without power)" $net $percent]
}
close $summary
