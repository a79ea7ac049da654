source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# settings of the layout tool, kept with the tools
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

proc route {out_dir} {
    lassign [split $::env(SIGNAL_LAYERS) -] bottom top
    detailed_route -output_drc [file join $out_dir route_drc.rpt] -bottom_routing_layer $bottom \
        -top_routing_layer $top -verbose 1
}

# boxes of the router's violations, in database units
proc violation_boxes {file dbu} {
    set boxes {}
    set drc [open $file]
    while {[gets $drc line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        }
    }
    close $drc
    return $boxes
}

# detailed route on the global route's guides
# Signals keep to M2 to M7, and M1 serves only to reach the pins.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M7
route $out_dir

# cells beside what the router left
# Movable cells within half a micron of a violation get a site of room on each side and are placed again, and
# their nets are routed anew.
set boxes [violation_boxes [file join $out_dir route_drc.rpt] $dbu]
if {[llength $boxes]} {
    set reach [expr {$dbu / 2}]
    set moved {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$cell xMin] <= $x1 + $reach && [$cell xMax] >= $x0 - $reach
                && [$cell yMin] <= $y1 + $reach && [$cell yMax] >= $y0 - $reach} {
                lappend moved $inst
                break
            }
        }
    }
    puts "placing [llength $moved] cells again beside [llength $boxes] violations"
    if {[llength $moved]} {
        global_route -start_incremental
        set_placement_padding -instances [lmap inst $moved { get_cells [$inst getName] }] -left 1 -right 1
        detailed_placement
        foreach inst $moved {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        global_route -end_incremental
    }
    route $out_dir
}

# fillers
filler_placement $::env(KIT_FILL_CELLS)
global_connect
check_placement -verbose

# router violations and antennas
set violations [llength [violation_boxes [file join $out_dir route_drc.rpt] $dbu]]
set antennas [check_antennas -report_file [file join $out_dir antenna.rpt]]
set report [open [file join $out_dir route.rpt] w]
puts $report [format "router violations        %8d" $violations]
puts $report [format "antenna violations       %8d" $antennas]
close $report

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
if {$violations || $antennas} {
    error "$violations router violations and $antennas antenna violations are left"
}
