set dbu [$block getDbUnitsPerMicron]

# slice registers against their sites
set sites [open $::env(SITES_FILE)]
set report [open [file join $out_dir slice_distance.rpt] w]
puts $report "# register site_x_um site_y_um x_um y_um distance_um"
set count 0
set worst 0.0
set over 0
while {[gets $sites line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name band column row site_x site_y
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "slice register $name is missing"
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set distance [expr {hypot($x - $site_x, $y - $site_y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 2.0} { incr over }
    incr count
    puts $report [format "%s %.3f %.3f %.3f %.3f %.3f" $name $site_x $site_y $x $y $distance]
}
close $sites
close $report

set summary [open [file join $out_dir summary.rpt] a]
puts $summary [format "slice registers          %8d" $count]
puts $summary [format "farthest from its site   %8.3f um" $worst]
puts $summary [format "more than 2 um away      %8d" $over]
close $summary
