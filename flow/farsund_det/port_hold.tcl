source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M7
source flow/common/extract.tcl

# hold buffers on the symbol port, trimmed at FF alone
# The repairs count the port budgets from another register than sign-off and the flat check, and pad both sides of
# the symbol port with hold buffers that cost about 2.3 times their FF delay in setup at SS. Buffers go while the
# hold slack that they leave in this session stays at the figure given for each side, which is 13 ps (the hold
# target of 5 ps and the ECO's margin of 8 ps) plus the most by which this session reads the side above sign-off
# or the flat check. With the clock of revision 1.3, on one layout with the same buffers in place (run r24):
# - from sym_ready to its register this session read 29.3 ps, sign-off 37.0 ps and the flat check 39.2 ps, so the
#   path keeps 5.5 ps here;
# - into the symbol outputs this session read 57.4 ps, sign-off 51.6 ps and the flat check 51.4 ps, so the
#   outputs keep 19 ps here.
set ready_keep 5.5
set output_keep 19.0
extract_wires [file join $out_dir port_hold.spef]

# slack of the worst hold path through the given options, and the hold buffers on it with their delays
proc hold_path {args} {
    with_output_to_variable text {
        report_checks {*}$args -path_delay min -digits 2 -fields {cap slew fanout}
    }
    if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { error "no hold path for $args" }
    set buffers {}
    foreach line [split $text \n] {
        if {[regexp {^\s*\d+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(hold\d+)/Y\s} $line -> delay name]} {
            lappend buffers [list $name $delay]
        }
    }
    list $slack $buffers
}

# the buffers nearest the end go, each one whose removal leaves the slack at the keep
proc trim {slack buffers keep} {
    set removed {}
    set left $slack
    foreach item [lreverse $buffers] {
        lassign $item name delay
        if {$left - $delay < $keep} continue
        lappend removed $name
        set left [expr {$left - $delay}]
    }
    list $removed $left
}

set outputs [lsort -dictionary [lmap port [get_ports {sym_valid sym_data[*] sym_beat[*] sym_tag[*]}] {get_full_name $port}]]
proc output_paths {} {
    set worst ""
    set count 0
    foreach port $::outputs {
        lassign [hold_path -to [get_ports $port]] slack buffers
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        incr count [llength $buffers]
    }
    list $worst $count
}

set report [open [file join $out_dir eco.rpt] a]
puts $report "corners: FF, the symbol port"
lassign [hold_path -from [get_ports sym_ready]] ready_slack ready_buffers
lassign [output_paths] output_slack output_count
puts $report [format "routed      hold from sym_ready %7.1f ps, %d hold buffers; into the outputs %7.1f ps, %d hold buffers" \
    $ready_slack [llength $ready_buffers] $output_slack $output_count]

set ready_floor [expr {min($ready_keep, $ready_slack)}]
set output_floor [expr {min($output_keep, $output_slack)}]
lassign [trim $ready_slack $ready_buffers $ready_keep] removed
foreach port $outputs {
    lassign [hold_path -to [get_ports $port]] slack buffers
    lassign [trim $slack $buffers $output_keep] gone
    lappend removed {*}$gone
}
set removed [lsort -unique $removed]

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
    lassign [hold_path -from [get_ports sym_ready]] ready_slack ready_buffers
    lassign [output_paths] output_slack output_count

    set violations 0
    set drc [open [file join $out_dir port_hold_drc.rpt]]
    while {[gets $drc line] >= 0} {
        if {[string match *bbox* $line]} { incr violations }
    }
    close $drc
    puts $report [format "trimmed     hold from sym_ready %7.1f ps, %d hold buffers; into the outputs %7.1f ps, %d hold buffers (%d removed, %d router violations)" \
        $ready_slack [llength $ready_buffers] $output_slack $output_count [llength $removed] $violations]
    if {$violations} { error "$violations router violations are left after the trim" }
    # the new routes may move a path by a few ps, but no further; a side that came under its keep before the trim
    # lost no buffer and is held to its routed slack
    if {$ready_slack < $ready_floor - 5.0 || $output_slack < $output_floor - 5.0} {
        error "the trim left hold on the symbol port more than 5 ps under its keep"
    }
} else {
    puts $report "nothing to trim"
}
close $report

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
