source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# slice registers and their sites
# they may move from their sites while repair sizes them and the legalizer makes room, and are held firm from
# then on.
set slice {}
set sites [open $::env(SITES_FILE)]
while {[gets $sites line] >= 0} {
    if {[string match #* $line]} continue
    set name [lindex $line 0]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "slice register $name is missing"
    }
    $inst setPlacementStatus PLACED
    lappend slice $inst
}
close $sites

# port buffers, and electrical repair with a buffer tree on scan_en
buffer_ports
estimate_parasitics -placement
repair_design

# setup repair at SS on placement wires
# sizing and buffering within each cell's threshold come first, so that SLVT goes only to what they leave failing.
repair_timing -setup -setup_margin 0 -skip_vt_swap
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0
}

# detailed placement
detailed_placement
foreach inst $slice {
    $inst setPlacementStatus FIRM
}
improve_placement
check_placement -verbose

# reports
estimate_parasitics -placement
source flow/common/reports.tcl
source flow/det_tile/slice_report.tcl

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
write_verilog [file join $out_dir $::env(TOP).v]
