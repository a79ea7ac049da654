proc centre {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# arrivals at SS unless another corner is named, midway between the early and the late edge
proc arrival {pin {corner ss}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at $pin" }
    expr {($early + $late) / 2}
}
proc mean_arrival {pins {corner ss}} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [arrival $pin $corner]}] }
    expr {$sum / [llength $pins]}
}

# The tree below each tap: each net's parent net, its tap, and the register clock pins that it reaches, apart
# or behind each clock gate.
# Each tap's tree starts at the first of the delay buffers ahead of the tap, once there are any.
proc walk_tree {} {
    global parent gated ungated tap_of behind_gate pair_root
    array unset behind_gate
    array unset parent
    array unset gated
    array unset ungated
    array unset tap_of
    for {set pair 0} {$pair < 4} {incr pair} {
        set pair_root($pair) core_clk_tap${pair}_out
        while 1 {
            set up [upstream_net $pair_root($pair)]
            set driver [get_pins -quiet -of_objects [get_nets $up] -filter "direction == output"]
            if {$driver eq "" || ![string match core_clk_tap${pair}_delay* [get_full_name [get_cells -of_objects $driver]]]} break
            set pair_root($pair) $up
        }
        lappend queue [list $pair_root($pair) $pair ""]
        set parent($pair_root($pair)) [expr {$pair < 2 ? "core_clk_west_out" : "core_clk_east_out"}]
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net pair gate
        set tap_of($net) $pair
        set behind_gate($net) [expr {$gate ne ""}]
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set name [get_full_name [get_cells -of_objects $pin]]
            set master [get_property [get_cells $name] ref_name]
            if {[string match ICG* $master]} {
                set below [get_full_name [get_nets -of_objects [get_pins $name/GCLK]]]
                set parent($below) $net
                lappend queue [list $below $pair $name]
            } elseif {$name ne "core_clk_ports" && [regexp {^(BUF|INV)} $master]} {
                set below [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
                set parent($below) $net
                lappend queue [list $below $pair $gate]
            } elseif {[get_property $pin is_register_clock]} {
                if {$gate ne ""} {
                    lappend gated($gate) [get_full_name $pin]
                } else {
                    lappend ungated($pair) [get_full_name $pin]
                }
            }
        }
    }
}

# The tile's insertion delay from its view of a corner at a given clock edge, midway between the early and the late
# figure
proc tile_latency {edge corner} {
    foreach lib $::env(EXTRA_[string toupper $corner]_LIBS) {
        set file [open $lib]
        set text [read $file]
        close $file
        if {![regexp {cell\s*\(\s*"?det_tile"?\s*\)} $text]} continue
        set sum 0.0
        foreach kind {min max} {
            set pattern {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*.\s*values\s*\("([^"]+)"}
            set pattern [string map [list KIND $kind] $pattern]
            if {![regexp $pattern $text -> template values]} {
                error "the tile's view in $lib gives no $kind clock tree latency"
            }
            set values [split $values ,]
            set slews ""
            regexp [format {lu_table_template\(%s\).*?index_1\s*\("([^"]+)"} $template] $text -> slews
            set slews [split $slews ,]
            set value [lindex $values end]
            for {set index 1} {$index < [llength $values]} {incr index} {
                set low [lindex $slews $index-1]
                set high [lindex $slews $index]
                if {$edge <= $high} {
                    set share [expr {($edge - $low) / ($high - $low)}]
                    set before [lindex $values $index-1]
                    set value [expr {$before + $share * ([lindex $values $index] - $before)}]
                    break
                }
            }
            set sum [expr {$sum + $value}]
        }
        return [expr {$sum / 2}]
    }
    error "no view of det_tile among the $corner libraries"
}

# groups: the registers of each tap, gated or not, and each pair of tiles with its own insertion delay
set clock_groups {core_clk_tap0 core_clk_tap1 core_clk_tap2 core_clk_tap3
                  core_clk_tiles0 core_clk_tiles1 core_clk_tiles2 core_clk_tiles3}
foreach corner {ss ff} { set tile_delay($corner) [tile_latency 30.0 $corner] }
proc group_arrival {group {corner ss}} {
    global ungated gated tap_of tile_delay
    if {[string match core_clk_tiles* $group]} {
        set pins {}
        set loads [get_pins -of_objects [get_nets ${group}_out] -filter "direction == input"]
        foreach buffer [get_cells -of_objects $loads] {
            lappend pins [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]] \
                -filter "direction == input"]
        }
        return [expr {[mean_arrival $pins $corner] + $tile_delay($corner)}]
    }
    regexp {(\d)$} $group -> pair
    set pins $ungated($pair)
    foreach gate [array names gated] {
        if {$tap_of([get_full_name [get_nets -of_objects [get_pins $gate/CLK]]]) == $pair} {
            set pins [concat $pins $gated($gate)]
        }
    }
    mean_arrival $pins $corner
}

# Delay buffers go in ahead of the groups that come early until every group's mean arrival is within about half
# a buffer's delay of the latest.
proc balance_groups {report} {
    global clock_groups
    foreach group $clock_groups { set first($group) [group_arrival $group] }
    set latest [tcl::mathfunc::max {*}[lmap group $clock_groups {set first($group)}]]
    foreach group $clock_groups {
        set mean $first($group)
        set step 24.0
        set count 0
        while {$latest - $mean > 0.6 * $step} {
            unset_dont_touch [get_cells $group]
            set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $group/A] \
                -buffer_name ${group}_delay$count -net_name ${group}_delay${count}_net \
                -location [centre [[ord::get_db_block] findInst $group]]]
            set_dont_touch [get_cells $group]
            estimate_parasitics -placement
            incr count
            set after [group_arrival $group]
            set step [expr {$after - $mean}]
            set mean $after
        }
    }
    puts $report "group            before_ps  after_ps  delay_buffers  at_ff_ps"
    foreach group $clock_groups {
        puts $report [format "%-16s %9.1f %9.1f %14d %9.1f" $group $first($group) [group_arrival $group] \
            [llength [get_cells -quiet ${group}_delay*]] [group_arrival $group ff]]
    }
}

# the net that feeds the driver of a clock net
proc upstream_net {net} {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {$driver eq ""} { return "" }
    set cell [get_full_name [get_cells -of_objects $driver]]
    foreach name {A CLK} {
        set pin [get_pins -quiet $cell/$name]
        if {[llength $pin]} { return [get_full_name [get_nets -of_objects $pin]] }
    }
    return ""
}
