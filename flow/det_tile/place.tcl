source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slice registers and their sites
# they may move from their sites while repair sizes them and the legalizer makes room, and are held firm from
# then on.
set slice {}
set sites [open $::env(SITES_FILE)]
while {[gets $sites line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name band column row site_x site_y
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "slice register $name is missing"
    }
    $inst setPlacementStatus PLACED
    lappend slice [list $inst $name $site_x $site_y]
}
close $sites

# electrical repair, with a buffer tree on scan_en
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
foreach register $slice {
    [lindex $register 0] setPlacementStatus FIRM
}
improve_placement
check_placement -verbose

# slice registers against their sites
set report [open [file join $out_dir slice_distance.rpt] w]
puts $report "# register site_x_um site_y_um x_um y_um distance_um"
set worst 0.0
set over 0
foreach register $slice {
    lassign $register inst name site_x site_y
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set distance [expr {hypot($x - $site_x, $y - $site_y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 2.0} { incr over }
    puts $report [format "%s %.3f %.3f %.3f %.3f %.3f" $name $site_x $site_y $x $y $distance]
}
close $report

# reports
estimate_parasitics -placement
source flow/common/reports.tcl
set summary [open [file join $out_dir summary.rpt] a]
puts $summary [format "slice registers          %8d" [llength $slice]]
puts $summary [format "farthest from its site   %8.3f um" $worst]
puts $summary [format "more than 2 um away      %8d" $over]
close $summary

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
write_verilog [file join $out_dir $::env(TOP).v]
