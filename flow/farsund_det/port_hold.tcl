source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M7
source flow/farsund_det/extract.tcl

# hold buffers behind sym_ready, trimmed at FF alone
# With both corners loaded, the port budgets count from another register than at FF alone, and the repairs left the
# path from sym_ready to its register some 45 ps above the hold target of 5 ps, in buffers that cost about 2.3 times
# their FF delay in setup at SS. Buffers nearest the register go while the hold slack that they leave here stays at
# 28 ps. Sign-off picks its reference apart from this session too, and read this path 13.4 ps below it when the
# trim went down to 15 ps.
set hold_keep 28.0
set hold_target 5.0
extract_wires [file join $out_dir port_hold.spef]

proc ready_path {} {
    with_output_to_variable text {
        report_checks -from [get_ports sym_ready] -path_delay min -digits 2 -fields {cap slew fanout}
    }
    if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { error "no hold path from sym_ready" }
    set buffers {}
    foreach line [split $text \n] {
        if {[regexp {^\s*\d+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(hold\d+)/Y\s} $line -> delay name]} {
            lappend buffers [list $name $delay]
        }
    }
    list $slack $buffers
}

lassign [ready_path] slack buffers
set report [open [file join $out_dir eco.rpt] a]
puts $report "corners: FF, the path from sym_ready"
puts $report [format "routed      hold %7.1f ps  hold buffers %d" $slack [llength $buffers]]
set removed {}
set left $slack
foreach item [lreverse $buffers] {
    lassign $item name delay
    if {$left - $delay < $hold_keep} break
    lappend removed $name
    set left [expr {$left - $delay}]
}

if {[llength $removed]} {
    remove_fillers
    global_route -start_incremental
    set drivers {}
    foreach name $removed {
        set driver [[[$block findInst $name] findITerm A] getNet]
        set driver [$driver getFirstOutput]
        lappend drivers [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
    }
    remove_buffers {*}$removed
    foreach item $drivers {
        lassign $item name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    lassign [split $::env(SIGNAL_LAYERS) -] bottom top
    detailed_route -output_drc [file join $out_dir port_hold_drc.rpt] -bottom_routing_layer $bottom \
        -top_routing_layer $top -verbose 1
    filler_placement $::env(KIT_FILL_CELLS)
    global_connect
    check_placement -verbose
    extract_wires [file join $out_dir port_hold.spef]
    lassign [ready_path] slack buffers

    set violations 0
    set drc [open [file join $out_dir port_hold_drc.rpt]]
    while {[gets $drc line] >= 0} {
        if {[string match *bbox* $line]} { incr violations }
    }
    close $drc
    puts $report [format "trimmed     hold %7.1f ps  hold buffers %d  (%d removed, %d router violations)" $slack \
        [llength $buffers] [llength $removed] $violations]
    if {$violations} { error "$violations router violations are left after the trim" }
    if {$slack < $hold_target} { error "hold from sym_ready is $slack ps after the trim, under the target" }
} else {
    puts $report "nothing to trim"
}
close $report

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
