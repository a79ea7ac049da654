set mode $::env(MODE)
set corner $::env(CORNER)
set estimated [expr {$::env(PARASITICS) eq "estimated"}]
set label "$mode $corner"

# one corner a session
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# both levels' netlists, the blocks as hierarchy under the top
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

# parasitics of the top, then of each block instance
read_spef $::env(TOP_SPEF)
set instances [get_cells -filter "ref_name == $::env(BLOCK)" *]
if {[llength $instances] == 0} {
    error "no instance of $::env(BLOCK) in $::env(TOP)"
}
foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(BLOCK_SPEF)
}

# constraints
# Extracted wires come with a built tree, so clocks are propagated and the port budgets count from the mean
# arrival. The top's parasitics are read again after the constraints, because a load set after them is timed
# wrongly until then.
if {!$estimated} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {!$estimated} {
    set_propagated_clock [all_clocks]
    read_spef $::env(TOP_SPEF)
}

# annotation
# Outputs left open (a full adder's carry, say) carry no parasitics, nor do tie cells in a placement estimate, so
# neither is counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found} $annotation -> listed pins]} {
    error "unparsed parasitic annotation report:\n$annotation"
}
set unannotated 0
foreach name $pins {
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    set tie [string match TIE* [get_property [$pin instance] ref_name]]
    if {$net ne "" && !($estimated && $tie) && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
        if {$unannotated <= 5} {
            puts "$label unannotated driver $name"
        }
    }
}

# slack
set setup_wns [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]

set prefix [file join $::env(OUT_DIR) "${mode}_${corner}"]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > ${prefix}_hold.rpt

puts [format "%-9s parasitics %s, clocks %s, %d block instances, %d drivers unannotated" $label \
    $::env(PARASITICS) [expr {$estimated ? "ideal" : "propagated"}] [llength $instances] $unannotated]
puts [format "%-9s setup worst %8.1f ps  WNS %8.1f ps  TNS %10.1f ps" $label $setup_worst $setup_wns $setup_tns]
puts [format "%-9s hold  worst %8.1f ps  WNS %8.1f ps  TNS %10.1f ps" $label $hold_worst $hold_wns $hold_tns]

# worst paths
report_checks -path_delay max -group_path_count 3 -format summary -digits 1
report_checks -path_delay min -group_path_count 3 -format summary -digits 1

set verdict [expr {$unannotated == 0 && $setup_worst >= 0 && $hold_worst >= 0 ? "PASS" : "FAIL"}]
puts [format "FLAT %s %s: setup %.1f ps, hold %.1f ps, %d drivers without parasitics" $label $verdict \
    $setup_worst $hold_worst $unannotated]
