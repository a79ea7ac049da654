source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The weakest cells and the hold buffers are kept out of repairs, which else string thousands of them along
# the broadcast buses that cross the spine.
set_dont_use {*xp*_ASAP7_* *x1p*_ASAP7_* HB*}

# electrical repair, with buffer trees on the reset, scan_en and sym_ready
estimate_parasitics -placement
repair_design

# setup repair at SS on placement wires
repair_timing -setup -setup_margin 0

# detailed placement
detailed_placement
improve_placement

# The moves of detailed placement leave a few slews just over their limit, so the repair runs once more.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
source flow/common/reports.tcl

# spine utilization
# Rows lie in the spine alone, cut around the macros, so the standard cells are measured against the rows.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set spine_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set spine_cells [expr {$spine_cells + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
set summary [open [file join $out_dir summary.rpt] a]
puts $summary [format "row area                 %8.1f um2" $row_area]
puts $summary [format "standard cells in rows   %8.1f um2, %.1f %% (taps included)" $spine_cells [expr {100 * $spine_cells / $row_area}]]
close $summary

# static drop
# The grid is fed over its M9 pins, and the tiles' views carry no power, so the figure covers the spine's
# cells and the SRAMs alone. M8 and M9 need the extraction rules' resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set summary [open [file join $out_dir summary.rpt] a]
foreach net {VDD VSS} {
    with_output_to_variable drop { analyze_power_grid -net $net -corner ss -voltage_file [file join $out_dir $net.csv] }
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $drop -> percent]} { error "no drop reported for $net" }
    puts $summary [format "static drop on %-3s        %8.2f %% (tiles without power)" $net $percent]
}
close $summary

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
write_verilog [file join $out_dir $::env(TOP).v]
