read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the die at the given width
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set scale [expr {([$die xMax] - [$die xMin]) / $dbu / $::env(PICTURE_WIDTH)}]

# cells and the wires up to M3, without supply and fillers
set raw [file rootname $::env(PICTURE)]_cells.png
set options {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Layers/M4 Layers/M5 Layers/M6 Layers/M7
                 Layers/V3 Layers/V4 Layers/V5 Layers/V6} {
    lappend options -display_option [list $control false]
}
save_image -area $area -resolution $scale {*}$options $raw

# band of every slice register
set band_of {}
set sites [open $::env(SITES_FILE)]
while {[gets $sites line] >= 0} {
    if {[string match #* $line]} continue
    dict set band_of [lindex $line 0] [lindex $line 1]
}
close $sites

# registers in the colour of their band, on the cells greyed and dimmed
# A column of registers is drawn solid, and a dark gap of a pixel parts it from the next one.
set colours {lane0 #ff6a3c resid #3cc8ff lane1 #ffd23c blend #c878ff}
set shapes {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $band_of $name]} continue
    set box [$inst getBBox]
    dict append shapes [dict get $band_of $name] [format "rectangle %.1f,%.1f %.1f,%.1f " \
        [expr {([$box xMin] - [$die xMin]) / $dbu / $scale}] [expr {([$die yMax] - [$box yMax]) / $dbu / $scale}] \
        [expr {([$box xMax] - [$die xMin]) / $dbu / $scale - 1}] [expr {([$die yMax] - [$box yMin]) / $dbu / $scale}]]
    dict unset band_of $name
}
if {[dict size $band_of]} {
    error "[dict size $band_of] slice registers of $::env(SITES_FILE) are not in $::env(DEF_IN),\
        [lindex [dict keys $band_of] 0] first"
}

# rows of each band, shaded across the tile and named in a strip on the east side
set rows [lsort -real [lmap row [$block getRows] { expr {[[$row getBBox] yMin] / $dbu} }]]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set draw [list $raw -modulate 100,0 -fill black -colorize 60% -background black -gravity East -splice 70x0 \
    -gravity NorthWest -font DejaVu-Sans-Condensed -pointsize 13]
set bands [open $::env(BANDS_FILE)]
while {[gets $bands line] > 0} {
    lassign $line band start bits
    set colour [dict get $colours $band]
    set top [expr {([$die yMax] / $dbu - [lindex $rows [expr {$start + $bits - 1}]] - $row_height) / $scale}]
    set bottom [expr {([$die yMax] / $dbu - [lindex $rows $start]) / $scale}]
    set east [expr {$::env(PICTURE_WIDTH) + 6}]
    lappend draw -stroke none -fill ${colour}30 -draw [format "rectangle 0,%.1f %d,%.1f" $top $::env(PICTURE_WIDTH) $bottom] \
        -fill $colour -draw [dict get $shapes $band] \
        -draw [format "rectangle %d,%.1f %d,%.1f" $east $top [expr {$east + 3}] $bottom] \
        -annotate +[expr {$east + 9}]+[expr {int(($top + $bottom) / 2) - 9}] $band
    dict unset shapes $band
}
close $bands
if {[dict size $shapes]} {
    error "bands [dict keys $shapes] of $::env(SITES_FILE) are not in $::env(BANDS_FILE)"
}
exec convert {*}$draw -strip $::env(PICTURE)
file delete $raw
