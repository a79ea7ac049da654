source flow/common/load.tcl
source flow/det_tile/bands.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bands as the floorplan laid them
set bands [open $::env(BANDS_FILE)]
while {[gets $bands line] > 0} {
    lassign $line band start bits
    set band_start($band) $start
}
close $bands

# rows from the south edge, and the cells that are fixed in them
set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]]
set rows [lmap entry $rows { lindex $entry 0 }]
set site_width [[[lindex $rows 0] getSite] getWidth]
set core_left [[[lindex $rows 0] getBBox] xMin]
set core_right [[[lindex $rows 0] getBBox] xMax]
set row_bottoms [lmap row $rows { [$row getBBox] yMin }]
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set row [lsearch -exact $row_bottoms [$box yMin]]
    if {$row >= 0} { dict lappend taken $row [list [$box xMin] [$box xMax]] }
}

# registers of the slices by column, with their places after global placement
set columns {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set target [slice_target [$inst getName]]
    if {![llength $target]} {
        if {[regexp {^(mac_lane|u_recur)} [string map {\\ ""} [$inst getName]]]} {
            error "register [$inst getName] of a lane or the recurrence has no slice row"
        }
        continue
    }
    lassign $target band row column
    set box [$inst getBBox]
    dict lappend columns "$band $column" [list $inst [expr {$band_start($band) + $row}] [expr {([$box xMin] + [$box xMax]) / 2}] [$box dx]]
}

# first free x at or beyond x in every row of a column, going the given way
proc free_x {rows_of width x way} {
    global taken core_left core_right
    while {$x >= $core_left && $x + $width <= $core_right} {
        set clash ""
        foreach row $rows_of {
            if {![dict exists $taken $row]} continue
            foreach span [dict get $taken $row] {
                lassign $span low high
                if {$x < $high && $x + $width > $low} { set clash $span; break }
            }
            if {$clash ne ""} break
        }
        if {$clash eq ""} { return $x }
        set x [expr {$way > 0 ? [lindex $clash 1] : [lindex $clash 0] - $width}]
    }
    return ""
}

# columns in order of their mean place, each on the free site nearest to it
set order {}
dict for {column registers} $columns {
    set sum 0
    set width 0
    foreach register $registers {
        set sum [expr {$sum + [lindex $register 2]}]
        set width [expr {max($width, [lindex $register 3])}]
    }
    lappend order [list $column [expr {$sum / [llength $registers]}] $width]
}
set sites [open [file join $out_dir sites.txt] w]
puts $sites "# register band column row x_um y_um"
set report [open [file join $out_dir slice.rpt] w]
puts $report "band   column                                   bits  wanted_um  placed_um"
foreach entry [lsort -real -index 1 $order] {
    lassign $entry column mean width
    set registers [dict get $columns $column]
    set rows_of [lsort -integer -unique [lmap register $registers { lindex $register 1 }]]
    if {[llength $rows_of] != [llength $registers]} {
        error "column $column puts two registers in one row"
    }
    set wanted [expr {$core_left + round(($mean - $width / 2.0 - $core_left) / $site_width) * $site_width}]
    set right [free_x $rows_of $width $wanted 1]
    set left [free_x $rows_of $width $wanted -1]
    if {$right eq "" && $left eq ""} {
        error "no room for column $column"
    }
    set x [expr {$left eq "" || ($right ne "" && $right - $wanted <= $wanted - $left) ? $right : $left}]
    foreach register $registers {
        lassign $register inst row
        set row_object [lindex $rows $row]
        set y [[$row_object getBBox] yMin]
        $inst setOrient [$row_object getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $row [list $x [expr {$x + $width}]]
        puts $sites [format "%s %s %d %.3f %.3f" [string map {\\ ""} [$inst getName]] $column $row \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts $report [format "%-6s %-40s %4d %10.3f %10.3f" {*}$column [llength $registers] \
        [expr {($mean - $width / 2.0) / $dbu}] [expr {double($x) / $dbu}]]
}
close $sites
close $report

# the rest of the cells follow the registers, which are held firm
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density 0.68 -random_seed 1

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
