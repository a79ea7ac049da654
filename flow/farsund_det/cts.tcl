source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)

# settings of the layout tool, kept with the tools
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The weakest cells and the hold buffers are kept out of the tree and the setup repair.
set_dont_use {*xp*_ASAP7_* *x1p*_ASAP7_* HB*}

source flow/farsund_det/clock_balance.tcl

# srams off the net
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers, so their
# clock pins wait off the net until the register tree stands and are then hung on it.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] < 0} continue
        dict lappend sram_pins [$inst getName] $iterm
        $iterm disconnect
    }
}

# trunk
# core_clk rises from its pin through the middle channel to a root buffer at the centre of the spine, which
# drives one branch buffer each way. Each branch feeds the taps of two column pairs, placed in the strips between
# their Gram macros, so that every tap lies at the same distance from the root. Beside each tap a second buffer
# on the same branch clocks the pair's four tiles, each through a buffer at its clock pin on its spine edge.
proc pair_strip {pair} {
    set points {}
    foreach bank {0 1} {
        set macro [get_cells -hierarchical [format {u_gram_store.u_bank%d_macro%d.u_ram} $bank $pair]]
        lappend points [centre [$::block findInst [get_full_name $macro]]]
    }
    lassign $points west east
    list [expr {([lindex $west 0] + [lindex $east 0]) / 2}] [expr {([lindex $west 1] + [lindex $east 1]) / 2}]
}
proc trunk_buffer {name location input {master BUFx16f_ASAP7_75t_L}} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round([lindex $location 0] * $::dbu) - [[$inst getMaster] getWidth] / 2}] \
        [expr {round([lindex $location 1] * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

set clock_net [[$block findBTerm core_clk] getNet]
set taps {}
for {set pair 0} {$pair < 4} {incr pair} { lappend taps [pair_strip $pair] }
set spine_y [lindex $taps 0 1]
set branches [list [expr {([lindex $taps 0 0] + [lindex $taps 1 0]) / 2}] \
                   [expr {([lindex $taps 2 0] + [lindex $taps 3 0]) / 2}]]
set root_x [expr {([lindex $branches 0] + [lindex $branches 1]) / 2}]

set sinks [$clock_net getITerms]
set spine_net [trunk_buffer core_clk_root [list $root_x $spine_y] $clock_net]
set branch_nets {}
foreach x $branches side {west east} {
    lappend branch_nets [trunk_buffer core_clk_$side [list $x $spine_y] $spine_net]
}
set tap_nets {}
set tile_nets {}
for {set pair 0} {$pair < 4} {incr pair} {
    set branch_net [lindex $branch_nets [expr {$pair / 2}]]
    lappend tap_nets [trunk_buffer core_clk_tap$pair [lindex $taps $pair] $branch_net]
    lappend tile_nets [trunk_buffer core_clk_tiles$pair [lindex $taps $pair] $branch_net BUFx12f_ASAP7_75t_L]
}

# registers to the nearest tap
proc nearest_tap {x} {
    set nearest 0
    for {set pair 1} {$pair < 4} {incr pair} {
        if {abs($x - [lindex $::taps $pair 0]) < abs($x - [lindex $::taps $nearest 0])} { set nearest $pair }
    }
    return $nearest
}
foreach iterm $sinks {
    set pair [nearest_tap [lindex [centre [$iterm getInst]] 0]]
    $iterm disconnect
    if {[[[$iterm getInst] getMaster] getName] eq "det_tile"} {
        lassign [centre $iterm] x y
        set y [expr {$y + ($y < $spine_y ? 1.5 : -1.5)}]
        set tile_net [trunk_buffer core_clk_[[$iterm getInst] getName] [list $x $y] [lindex $tile_nets $pair] \
            BUFx8_ASAP7_75t_L]
        $iterm connect $tile_net
    } else {
        $iterm connect [lindex $tap_nets $pair]
    }
}

# clock gates split into clusters
# A gate clocks at most 32 registers of one tap, from a copy placed at their centre. The Gram write gates clocked
# registers along half the spine behind a tree of about 180 ps, which no place on a tap's tree could balance.
proc place_at {inst iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $inst setLocation [expr {round($sum_x / [llength $iterms] * $::dbu)}] \
        [expr {round($sum_y / [llength $iterms] * $::dbu)}]
    $inst setPlacementStatus PLACED
}
set cluster_size 32
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set inst [$block findInst [get_full_name $gate]]
    set gated_net [[$inst findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        dict lappend groups [nearest_tap $x] [list $x $iterm]
    }
    set clusters {}
    dict for {pair members} $groups {
        set members [lsort -real -index 0 $members]
        set count [expr {int(ceil([llength $members] / double($cluster_size)))}]
        set size [expr {int(ceil([llength $members] / double($count)))}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            set cluster [lrange $members $first [expr {$first + $size - 1}]]
            lappend clusters $pair [lmap member $cluster {lindex $member 1}]
        }
    }
    set index 0
    foreach {pair iterms} $clusters {
        if {$index == 0} {
            set copy $inst
        } else {
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
            foreach pin {ENA SE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        [$copy findITerm CLK] disconnect
        [$copy findITerm CLK] connect [lindex $tap_nets $pair]
        place_at $copy $iterms
        incr index
    }
}
global_connect
detailed_placement
set_dont_touch [get_cells {core_clk_root core_clk_west core_clk_east core_clk_tap* core_clk_tiles* core_clk_u_tile_*}]

# trees below the taps
# The trees are estimated on M6, the layer of the trunk, in place of the platform's mean of all layers. The nets
# behind the clock gates are listed too, since the tree builder leaves an unlisted one unbuffered.
set_wire_rc -clock -layer M6
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M7
set tree_roots [concat [lmap net $tap_nets {$net getName}] ring_clk]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    lappend tree_roots [get_full_name [get_nets -of_objects $output]]
}
clock_tree_synthesis -clk_nets $tree_roots -buf_list $::env(KIT_CLOCK_BUFFERS) -max_skew 30 -max_slew 50
report_cts -out_file [file join $out_dir cts.rpt]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock gates
# The tree builder balances no gated branch against the rest. Each gate's clock pin moves up its tap's tree to the
# net from which its registers come nearest the mean of the ungated registers at the same tap.
walk_tree
for {set pair 0} {$pair < 4} {incr pair} { set target($pair) [mean_arrival $ungated($pair)] }
set report [open [file join $out_dir balance.rpt] w]
puts $report "clock gate                                    tap  registers  before_ps  after_ps  target_ps"
set moved {}
foreach gate [lsort [array names gated]] {
    set clock_pin [get_pins $gate/CLK]
    set here [get_full_name [get_nets -of_objects $clock_pin]]
    set gate_arrival [arrival $clock_pin]
    set group [mean_arrival $gated($gate)]
    set pair $tap_of($here)
    set best $here
    set best_gap [expr {abs($group - $target($pair))}]
    set net $here
    while {$net ne "core_clk_tap${pair}_out"} {
        set net $parent($net)
        set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
        set guess [expr {$group - $gate_arrival + [arrival $driver]}]
        if {abs($guess - $target($pair)) < $best_gap} {
            set best $net
            set best_gap [expr {abs($guess - $target($pair))}]
        }
    }
    if {$best ne $here} {
        set iterm [$block findITerm [get_full_name $clock_pin]]
        $iterm disconnect
        $iterm connect [$block findNet $best]
    }
    lappend moved $gate $pair $group
}
estimate_parasitics -placement
foreach {gate pair before} $moved {
    puts $report [format "%-45s %3d %10d %10.1f %9.1f %10.1f" $gate $pair [llength $gated($gate)] $before \
        [mean_arrival $gated($gate)] $target($pair)]
}

# taps against the tiles
# Each tap's registers and each pair of tiles start from the same branch. The tiles' own trees are longer than
# the top's taps, so the taps get delay buffers ahead of them.
walk_tree
puts $report [format "\ntile latency at 30 ps   %6.1f ps\n" $tile_delay]
balance_groups $report

# srams onto the register tree
# Each SRAM gets a buffer at its clock pins, since one pin loads a net as much as twenty flops. The buffer joins
# the net of its tap's ungated tree, or the branch above, from which the pins come nearest the mean of the top's
# registers there.
estimate_parasitics -placement
walk_tree
for {set pair 0} {$pair < 4} {incr pair} { set target($pair) [group_arrival core_clk_tap$pair] }
proc nearest_net {pair wanted} {
    global tap_of behind_gate
    set best ""
    foreach net [concat [array names tap_of] [expr {$pair < 2 ? "core_clk_west_out" : "core_clk_east_out"}]] {
        if {[info exists tap_of($net)] && ($tap_of($net) != $pair || $behind_gate($net))} continue
        set guess [arrival [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
        if {$best eq "" || abs($guess - $wanted) < $best} {
            set best [expr {abs($guess - $wanted)}]
            set join $net
        }
    }
    return $join
}
puts $report [format "\n%-42s %3s  %-34s %10s %10s" sram tap joins arrival_ps target_ps]
dict for {name iterms} $sram_pins {
    lassign [centre [lindex $iterms 0]] x y
    set pair [nearest_tap $x]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] core_clk_$name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block core_clk_${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    set delay 25.0
    foreach round {1 2} {
        set join [nearest_net $pair [expr {$target($pair) - $delay}]]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [$block findNet $join]
        estimate_parasitics -placement
        set pin [get_pins "[$buffer getName]/A"]
        set delay [expr {[arrival [get_pins $name/[[[lindex $iterms 0] getMTerm] getName]]] - [arrival $pin]}]
    }
    set_dont_touch [get_cells [$buffer getName]]
    puts $report [format "%-42s %3d  %-34s %10.1f %10.1f" $name $pair $join \
        [arrival [get_pins $name/[[[lindex $iterms 0] getMTerm] getName]]] $target($pair)]
}
close $report
detailed_placement

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repairs
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -skip_vt_swap
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0
}

# hold at FF, with the scan paths
# The SRAM inputs need about 50 ps of hold, so their buffers gather at the macros' pin edges. scan_en is freed for
# one round so that the chain hops from QN to SI are repaired too, as the shift mode times them.
set hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
source flow/common/reports.tcl
source flow/common/clock_report.tcl

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
