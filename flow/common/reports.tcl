set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open [file join $out_dir summary.rpt] w]

# setup at SS, hold at FF
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $out_dir setup_ss.rpt]
report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $out_dir hold_ff.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > [file join $out_dir electrical.rpt]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_wns [expr {min(0.0, $setup_worst)}]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $summary [format "worst setup slack at SS  %8.1f ps" $setup_worst]
puts $summary [format "setup WNS at SS          %8.1f ps" $setup_wns]
puts $summary [format "setup TNS at SS          %8.1f ps" $setup_tns]
puts $summary [format "worst hold slack         %8.1f ps" $hold_worst]

# worst paths with their depth of logic
# a path's pins run from the endpoint back to the clock source, and its data part starts behind the clock pin of
# the launching register.
set paths [open [file join $out_dir worst_paths.rpt] w]
puts $paths [format "%9s %6s  %-50s %s" slack_ps depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    set pins [lreverse [[$path_end path] pins]]
    set launch 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
        if {[sta::is_clock [lindex $pins $index]] || [get_property [lindex $pins $index] is_register_clock]} {
            set launch $index
        }
    }
    set cells {}
    foreach pin [lrange $pins $launch end] {
        set owner [$pin instance]
        if {$owner ne "NULL" && [lsearch -exact $cells [get_full_name $owner]] < 0} {
            lappend cells [get_full_name $owner]
        }
    }
    set start [get_full_name [lindex $pins $launch]]
    set end [get_full_name [lindex $pins end]]
    puts $paths [format "%9.1f %6d  %-50s %s" [sta::time_sta_ui [$path_end slack]] [expr {[llength $cells] - 2}] $start $end]
}
close $paths

# area and thresholds of the standard cells
# fillers are left out, blocks and macros stand apart, and utilization counts the cells and taps against the rows
# that blocks and macros leave free.
set cells 0
set flops 0
set clock_gates 0
set cell_area 0.0
set tap_area 0.0
set blocks {}
set block_area 0.0
array set threshold {LVT 0 SLVT 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        lappend blocks [$inst getBBox]
        set block_area [expr {$block_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match ICG* [$master getName]]} {
        incr clock_gates
    } elseif {[$master isSequential]} {
        incr flops
    }
    switch -glob -- [$master getName] {
        *_ASAP7_75t_SL { incr threshold(SLVT) }
        *_ASAP7_75t_L { incr threshold(LVT) }
        default { incr threshold(other) }
    }
}

# row area, less the parts of rows that blocks and macros cover
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
    foreach cover $blocks {
        set dx [expr {min([$box xMax], [$cover xMax]) - max([$box xMin], [$cover xMin])}]
        set dy [expr {min([$box yMax], [$cover yMax]) - max([$box yMin], [$cover yMin])}]
        if {$dx > 0 && $dy > 0} {
            set row_area [expr {$row_area - $dx * $dy / double($dbu) / $dbu}]
        }
    }
}
puts $summary [format "cells                    %8d" $cells]
puts $summary [format "flops                    %8d" $flops]
puts $summary [format "clock gates              %8d" $clock_gates]
puts $summary [format "cell area                %8.1f um2" $cell_area]
if {[llength $blocks]} {
    puts $summary [format "blocks and macros        %8d  %.1f um2" [llength $blocks] $block_area]
}
puts $summary [format "row area                 %8.1f um2" $row_area]
puts $summary [format "utilization              %8.1f %% (taps %.1f um2 included)" [expr {100 * ($cell_area + $tap_area) / $row_area}] $tap_area]
puts $summary [format "LVT cells                %8d  %5.1f %%" $threshold(LVT) [expr {100.0 * $threshold(LVT) / $cells}]]
puts $summary [format "SLVT cells               %8d  %5.1f %%" $threshold(SLVT) [expr {100.0 * $threshold(SLVT) / $cells}]]
if {$threshold(other)} {
    puts $summary [format "other cells              %8d" $threshold(other)]
}
close $summary
