read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the die at the given width
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set scale [expr {([$die xMax] - [$die xMin]) / $dbu / $::env(PICTURE_WIDTH)}]
set height [expr {int(([$die yMax] - [$die yMin]) / $dbu / $scale)}]

# signal wires alone
# The macros' pins and obstructions fill them solid, so they are left out and the macros drawn over the wires.
set raw [file rootname $::env(PICTURE)]_wires.png
save_image -area $area -resolution $scale \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Blockages false} $raw

# macros over the dimmed wires, a colour for each master, and a strip below for the key
set colours {#3f7fd0 #e0902c #50c050 #c060c0 #d0d050}
set draw [list $raw -fill black -colorize 55% -background black -gravity South -splice 0x18 \
    -font DejaVu-Sans-Condensed -pointsize 11 -gravity NorthWest]
set masters {}
set labels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $masters $master] < 0} {
        lappend masters $master
    }
    set colour [lindex $colours [lsearch -exact $masters $master]]
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] - [$die xMin]) / $dbu / $scale}]
    set x1 [expr {([$box xMax] - [$die xMin]) / $dbu / $scale}]
    set y0 [expr {([$die yMax] - [$box yMax]) / $dbu / $scale}]
    set y1 [expr {([$die yMax] - [$box yMin]) / $dbu / $scale}]
    lappend draw -stroke $colour -strokewidth 1 -fill ${colour}60 -draw [format "rectangle %.1f,%.1f %.1f,%.1f" $x0 $y0 $x1 $y1]

    # label: the instance's own level of hierarchy, across the macro on one line or two, else along it
    # a character of the label font is taken as 6 pixels wide
    set name [lindex [split [$inst getName] .] end-1]
    if {$name eq ""} {
        set name [$inst getName]
    }
    set split [string last _ $name]
    set angle 0
    if {[string length $name] * 6 > $x1 - $x0} {
        if {$split > 0 && $split * 6 <= $x1 - $x0} {
            set name "[string range $name 0 [expr {$split - 1}]]\n[string range $name [expr {$split + 1}] end]"
        } else {
            set angle 270
        }
    }
    set offset [format "%+.0f%+.0f" [expr {($x0 + $x1 - $::env(PICTURE_WIDTH)) / 2}] [expr {($y0 + $y1 - $height - 18) / 2}]]
    lappend labels -pointsize [expr {$angle ? 10 : 11}] \
        -stroke black -strokewidth 3 -fill black -annotate ${angle}x${angle}$offset $name \
        -stroke none -fill white -annotate ${angle}x${angle}$offset $name
}

# key of the masters
set x 6
foreach master $masters colour [lrange $colours 0 [expr {[llength $masters] - 1}]] {
    lappend draw -stroke $colour -fill ${colour}60 -draw "rectangle $x,[expr {$height + 4}] [expr {$x + 18}],[expr {$height + 14}]" \
        -stroke none -fill white -annotate +[expr {$x + 24}]+[expr {$height + 2}] $master
    incr x [expr {34 + 6 * [string length $master]}]
}

# labels last, because a turned label turns every shape drawn after it
exec convert {*}$draw -gravity center {*}$labels -strip $::env(PICTURE)
file delete $raw
