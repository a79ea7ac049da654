source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# settings of the layout tool, kept with the tools
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

set_dont_use {*xp*_ASAP7_* *x1p*_ASAP7_* HB*}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M7
set hold_margin 8

# The stage runs twice: with SS and FF for setup and hold, then with SS alone for setup. Sign-off counts each port
# budget from a register that it picks over all three corners, which at SS stood 16 ps later than the one picked
# here and left the sym_ready paths 16 ps short. The second session, which no hold repair follows, aims 20 ps past
# zero.
set hold_corner [expr {"ff" in $corners}]
set setup_margin [expr {$hold_corner ? 0 : 20}]

source flow/common/extract.tcl

# the count of the router's violations in a report, and the nets that they name
proc route_violations {file} {
    set count 0
    set nets {}
    set drc [open $file]
    while {[gets $drc line] >= 0} {
        if {[string match *bbox* $line]} { incr count }
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni $nets} { lappend nets $name }
        }
    }
    close $drc
    list $count $nets
}

# setup at SS, hold at FF with the scan paths freed, and electrical misses
proc misses {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    unset_case_analysis [get_ports scan_en]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
    list $setup $hold $electrical
}

extract_wires [file join $out_dir routed.spef]
lassign [misses] setup hold electrical
set report [open [file join $out_dir eco.rpt] [expr {$hold_corner ? "w" : "a"}]]
puts $report "corners: [string toupper $corners]"
puts $report [format "routed      setup %7.1f ps  hold %7.1f ps  electrical misses %d" $setup $hold $electrical]

# one round of repairs where anything misses
# The cells that the repairs leave alone are locked while the new and resized ones are placed, and only the nets of
# these lose their wires before the incremental routes.
if {$setup < $setup_margin || ($hold_corner && $hold < $hold_margin) || $electrical} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental

    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin -skip_vt_swap {*}$::setup_repair_options
    if {[sta::worst_slack_cmd max] < 0} {
        repair_timing -setup -setup_margin $setup_margin {*}$::setup_repair_options
    }
    if {$hold_corner} {
        unset_case_analysis [get_ports scan_en]
        repair_timing -hold -hold_margin $hold_margin
        set_case_analysis 0 [get_ports scan_en]
        repair_timing -hold -hold_margin $hold_margin
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    lassign [split $::env(SIGNAL_LAYERS) -] bottom top
    detailed_route -output_drc [file join $out_dir route_drc.rpt] -bottom_routing_layer $bottom \
        -top_routing_layer $top -verbose 1

    # Where the incremental route leaves violations, mostly at the register files' M4 pins, whose ends the new wires
    # meet at end-of-line spacing, the nets named in them lose their wires and are routed again, at most twice.
    lassign [route_violations [file join $out_dir route_drc.rpt]] violations nets
    for {set round 1} {$violations && $round <= 2} {incr round} {
        puts $report [format "router violations %d on %d nets; their wires routed again (round %d)" \
            $violations [llength $nets] $round]
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc [file join $out_dir route_drc.rpt] -bottom_routing_layer $bottom \
            -top_routing_layer $top -verbose 1
        lassign [route_violations [file join $out_dir route_drc.rpt]] violations nets
    }
    filler_placement $::env(KIT_FILL_CELLS)
    global_connect
    check_placement -verbose

    if {!$violations} {
        extract_wires [file join $out_dir repaired.spef]
        lassign [misses] setup hold electrical
    }
    puts $report [format "after ECO   setup %7.1f ps  hold %7.1f ps  electrical misses %d  (%d cells changed)" \
        $setup $hold $electrical [llength $changed]]

    puts $report [format "router violations after the ECO %d" $violations]
} else {
    set violations 0
    puts $report "nothing to repair"
}
close $report

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
if {$violations} {
    error "$violations router violations are left after the ECO"
}
