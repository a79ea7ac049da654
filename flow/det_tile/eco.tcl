source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set hold_margin $::env(HOLD_MARGIN)

source flow/common/extract.tcl

# setup, hold with the scan paths, and electrical misses on extracted wires
proc misses {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    unset_case_analysis [get_ports scan_en]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set_case_analysis 0 [get_ports scan_en]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    return [list $setup $hold $electrical]
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M5
extract_wires [file join $out_dir routed.spef]
lassign [misses] setup hold electrical
set report [open [file join $out_dir eco.rpt] w]
puts $report [format "routed      setup %7.1f ps  hold %7.1f ps  electrical misses %d" $setup $hold $electrical]

# one round of repairs where setup or a limit misses, or hold has lost over half its margin
# cells that the repairs leave alone are locked while the new and resized ones are placed, and only the nets of
# these lose their wires before the incremental routes.
if {$setup < 0 || $hold < $hold_margin / 2.0 || $electrical} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0 -skip_vt_swap
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin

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
    filler_placement $::env(KIT_FILL_CELLS)
    global_connect
    check_placement -verbose

    extract_wires [file join $out_dir repaired.spef]
    lassign [misses] setup hold electrical
    puts $report [format "after ECO   setup %7.1f ps  hold %7.1f ps  electrical misses %d  (%d cells changed)" \
        $setup $hold $electrical [llength $changed]]

    # router violations and antennas of the new wires
    set violations 0
    set drc [open [file join $out_dir route_drc.rpt]]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $drc
    set antennas [check_antennas -report_file [file join $out_dir antenna.rpt]]
    puts $report [format "router violations %d, antenna violations %d" $violations $antennas]
    if {$violations || $antennas} {
        close $report
        error "the ECO leaves $violations router violations and $antennas antenna violations"
    }
} else {
    puts $report "nothing to repair"
}
close $report

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
