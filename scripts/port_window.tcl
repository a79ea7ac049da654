# The window of the symbol port in one corner: the reference register of the port budgets, the clock arrivals of
# the registers on the symbol ports against it, the worst setup (SS) or hold (FF) of the paths from sym_ready
# and into the symbol outputs, and the hold buffers on the paths from sym_ready. One corner a session, as
# sign-off reads it, since with both corners loaded the budgets count from another register.
# Environment: as a layout stage of the top (load.tcl), with CORNER=ss or ff and CLOCK_TREE_BUILT set;
# SPEF names parasitics to read in place of the placement estimate; WINDOW_OUT the report.
source flow/common/load.tcl
set corner $::env(CORNER)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set out [open $::env(WINDOW_OUT) w]
proc say {text} { puts $::out $text; puts $text }

# the reference, as the port budgets' helper resolves it in this session
set outside [at_mean_arrival core_clk]
set reference ""
if {[set at [lsearch -exact $outside -reference_pin]] >= 0} {
    set reference [get_full_name [lindex $outside [expr {$at + 1}]]]
}
if {$reference eq ""} { error "the port budgets name no reference pin: $outside" }

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 2 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at $pin" }
    list $early $late
}

# registers on the symbol ports: those that sym_ready reaches, and those that drive the symbol outputs
set sym_outputs [get_ports {sym_valid sym_data[*] sym_beat[*] sym_tag[*]}]
set block [ord::get_db_block]
# forward from sym_ready through the logic to registers, and back from the outputs to registers (odb walk)
proc walk {nets forward} {
    set seen [dict create]
    set registers [dict create]
    set logic {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                dict set registers [$inst getName] 1
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            lappend logic [$inst getName]
            foreach other [$inst getITerms] {
                if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    list [dict keys $registers] $logic
}
lassign [walk [list [[$block findBTerm sym_ready] getNet]] 1] capture ready_logic
set output_nets {}
foreach bterm [$block getBTerms] {
    if {[regexp {^sym_(valid|data|beat|tag)} [$bterm getName]]} { lappend output_nets [$bterm getNet] }
}
lassign [walk $output_nets 0] launch output_logic
if {![llength $capture] || ![llength $launch]} { error "no registers found on the symbol ports" }

proc spread {cells} {
    set early {}
    set late {}
    foreach cell $cells {
        set clock_pin [lindex [get_pins -of_objects [get_cells $cell] -filter "is_clock"] 0]
        lassign [clock_arrival $clock_pin] e l
        lappend early $e
        lappend late $l
    }
    set early [lsort -real $early]
    set late [lsort -real $late]
    list [lindex $early 0] [lindex $late end] [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $cells])}]
}
lassign [clock_arrival [get_pins $reference]] reference_early reference_late
say "corner $corner"
say [format "reference pin                 %s" $reference]
say [format "reference arrival             early %7.1f  late %7.1f ps" $reference_early $reference_late]
foreach {label cells} [list "registers after sym_ready" $capture "registers before outputs" $launch] {
    lassign [spread $cells] first last mean
    say [format "%-29s %4d  earliest %7.1f  latest %7.1f  mean %7.1f  mean - reference %+6.1f ps" \
        $label [llength $cells] $first $last $mean [expr {$mean - ($reference_early + $reference_late) / 2}]]
}

# worst paths
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $paths]} { error "no path $args" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
set delay [expr {$corner eq "ff" ? "min" : "max"}]
set check [expr {$corner eq "ff" ? "hold" : "setup"}]
lassign [worst $delay -from [get_ports sym_ready]] slack endpoint
say [format "%-5s from sym_ready          %+7.2f ps  at %s" $check $slack $endpoint]
lassign [worst $delay -to $sym_outputs] slack endpoint
say [format "%-5s to symbol outputs       %+7.2f ps  at %s" $check $slack $endpoint]
say [format "%-5s whole design           %+7.2f ps" $check [expr {[sta::worst_slack_cmd $delay] * 1e12}]]

# hold buffers between sym_ready and the registers, by the names that hold repair gives them
set hold [llength [lsearch -all -glob $ready_logic hold*]]
say [format "cells between sym_ready and its registers %d, of them hold buffers %d" [llength $ready_logic] $hold]
close $out
