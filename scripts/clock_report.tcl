foreach lef $::env(LEFS) {
    read_lef $lef
}
define_corners ss ff
foreach corner {ss ff} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source [file join $::env(KIT_PLATFORM_DIR) setRC.tcl]
if {$::env(SPEF) ne ""} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(SPEF)
    }
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# utilization against the rows
# fill and decap cells are left out, taps are counted with the cells
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$row_area <= 0} {
    error "$level has no rows"
}
puts [format "CLOCKS %s utilization %.1f %% of %.1f um2 of rows (cells %.1f um2, taps %.1f um2), wires %s" \
    $level [expr {100 * ($cell_area + $tap_area) / $row_area}] $row_area $cell_area $tap_area $wires]

# latency of each register's rising edge, midway between its early and late arrival
# Clock gates and macros are no sinks of the tree, so they are left out, and the macros' clock pins are given
# apart.
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {ss ff} {
        set latencies {}
        set macro_latencies {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                error "unparsed arrival at [get_full_name $pin]: $text"
            }
            if {[get_property $cell is_macro]} {
                lappend macro_latencies [expr {($early + $late) / 2}]
            } else {
                lappend latencies [expr {($early + $late) / 2}]
            }
        }
        if {[llength $latencies] == 0} {
            error "$name reaches no register of $level"
        }
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts [format "CLOCKS %s %s %s %5d registers latency min %6.1f max %6.1f mean %6.1f ps, skew %5.1f ps" \
            $level $name [string toupper $corner] [llength $latencies] $low $high $mean [expr {$high - $low}]]
        if {[llength $macro_latencies]} {
            puts [format "CLOCKS %s %s %s %5d macro pins latency min %6.1f max %6.1f ps" $level $name \
                [string toupper $corner] [llength $macro_latencies] [tcl::mathfunc::min {*}$macro_latencies] \
                [tcl::mathfunc::max {*}$macro_latencies]]
        }
    }
}
