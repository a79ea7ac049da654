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
# core_clk meets a buffer at its pin and rises through the middle channel to a root buffer at the centre of the
# spine, which drives one branch buffer each way. Each branch feeds the taps of two column pairs, placed in the strips between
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
source flow/common/pin_cells.tcl
set pin_net [trunk_buffer core_clk_pin [list $root_x $spine_y] $clock_net]
set spine_net [trunk_buffer core_clk_root [list $root_x $spine_y] $pin_net]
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

# input port registers on a branch of their own
# The registers that take the Gram and MF ports hold them against a minimum input delay of 0 from the mean clock,
# and the derate of their whole clock path, which shares nothing with the reference register's, cost them about
# six hold buffers each at FF in release 1.2. They get a tree of their own, scheduled ahead of the mean below.
proc logic_cone {nets direction} {
    set found {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
            }
        }
    }
    dict keys $found
}
set port_nets {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(gram_(valid|data|addr|last)|mf_(valid|data|beat|tag|block|release))} [$bterm getName]]} {
        lappend port_nets [$bterm getNet]
    }
}
set port_registers {}
foreach name [logic_cone $port_nets forward] { dict set port_registers $name 1 }
foreach name [logic_cone [list [[$block findBTerm gram_ready] getNet] [[$block findBTerm mf_ready] getNet]] backward] {
    dict unset port_registers $name
}
set port_pins {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[dict exists $port_registers [$inst getName]] && [$inst findITerm SI] ne "NULL"} { lappend port_pins $iterm }
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $port_pins {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set port_pair [nearest_tap [expr {$sum_x / [llength $port_pins]}]]
set port_net [trunk_buffer core_clk_ports [list [expr {$sum_x / [llength $port_pins]}] [expr {$sum_y / [llength $port_pins]}]] \
    [lindex $tap_nets $port_pair]]

foreach iterm $sinks {
    set pair [nearest_tap [lindex [centre [$iterm getInst]] 0]]
    $iterm disconnect
    if {[lsearch -exact $port_pins $iterm] >= 0} {
        $iterm connect $port_net
    } elseif {[[[$iterm getInst] getMaster] getName] eq "det_tile"} {
        lassign [centre $iterm] x y
        set y [expr {$y + ($y < $spine_y ? 1.5 : -1.5)}]
        set tile_net [trunk_buffer core_clk_[[$iterm getInst] getName] [list $x $y] [lindex $tile_nets $pair] \
            BUFx8_ASAP7_75t_L]
        $iterm connect $tile_net
    } else {
        $iterm connect [lindex $tap_nets $pair]
    }
}
move_to_pin core_clk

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
set_dont_touch [get_cells {core_clk_pin core_clk_root core_clk_west core_clk_east core_clk_tap* core_clk_tiles*
                            core_clk_u_tile_* core_clk_ports}]

# trees below the taps
# The trees are estimated on M6, the layer of the trunk, in place of the platform's mean of all layers. The nets
# behind the clock gates are listed too, since the tree builder leaves an unlisted one unbuffered.
set_wire_rc -clock -layer M6
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M7
set tree_roots [concat [lmap net $tap_nets {$net getName}] core_clk_ports_out ring_clk]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    lappend tree_roots [get_full_name [get_nets -of_objects $output]]
}
clock_tree_synthesis -clk_nets $tree_roots -buf_list $::env(KIT_CLOCK_BUFFERS) -max_skew 30 -max_slew 50
report_cts -out_file [file join $out_dir cts.rpt]
set_dont_touch [buffer_at_pin ring_clk BUFx12f_ASAP7_75t_L]
detailed_placement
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
puts $report [format "\ntile latency at 30 ps    %6.1f ps at SS, %6.1f ps at FF\n" $tile_delay(ss) $tile_delay(ff)]
balance_groups $report

# clock buffers scheduled on the trunk
# A branch gets a buffer of its own beside the trunk, so that its wire loads the buffer and not the trunk. The
# buffer joins the net, on its tap's tree, on the delay buffers ahead of the tap or on the branch above, from which
# its pins come nearest the wanted mean arrival. The nets whose drivers come nearest, with what the buffer and its
# wire added where it stood, are each tried, and the nearest measured arrival is kept.
proc trunk_candidates {pair with_branch} {
    global tap_of behind_gate
    set found {}
    set nets [array names tap_of]
    if {$with_branch} { lappend nets [expr {$pair < 2 ? "core_clk_west_out" : "core_clk_east_out"}] }
    foreach net $nets {
        if {[info exists tap_of($net)] && ($tap_of($net) != $pair || $behind_gate($net))} continue
        lappend found [list $net [arrival [get_pins -of_objects [get_nets $net] -filter "direction == output"]]]
    }
    return $found
}
proc join_trunk {buffer net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$::block findNet $net]
    foreach iterm [[$::block findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} { $buffer setLocation {*}[[$iterm getInst] getLocation] }
    }
    estimate_parasitics -placement
}
proc schedule_branch {buffer pins pair wanted with_branch} {
    join_trunk $buffer [[[$buffer findITerm A] getNet] getName]
    set below [expr {[mean_arrival $pins] - [arrival [get_pins [$buffer getName]/A]]}]
    set candidates {}
    foreach item [trunk_candidates $pair $with_branch] {
        lassign $item net at
        lappend candidates [list $net [expr {abs($at + $below - $wanted)}]]
    }
    set tried {}
    foreach item [lrange [lsort -real -index 1 $candidates] 0 3] {
        join_trunk $buffer [lindex $item 0]
        lappend tried [lindex $item 0] [mean_arrival $pins]
    }
    set join ""
    foreach {net at} $tried {
        if {$join eq "" || abs($at - $wanted) < abs($join_at - $wanted)} {
            set join $net
            set join_at $at
        }
    }
    join_trunk $buffer $join

    # the buffer's size trims what is left
    set best [[$buffer getMaster] getName]
    set best_at [mean_arrival $pins]
    foreach master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
        $buffer swapMaster [$::db findMaster $master]
        estimate_parasitics -placement
        set at [mean_arrival $pins]
        if {abs($at - $wanted) < abs($best_at - $wanted)} {
            set best $master
            set best_at $at
        }
    }
    $buffer swapMaster [$::db findMaster $best]
    estimate_parasitics -placement
    return $join
}
proc feed_buffer {name pin_iterms net} {
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx8_ASAP7_75t_L] $name]
    lassign [centre [[lindex $pin_iterms 0] getInst]] x y
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $::block ${name}_out]
    $out setSigType CLOCK
    [$buffer findITerm Y] connect $out
    foreach iterm $pin_iterms {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    return $buffer
}

# clock gates against their taps again
# A gate whose registers still come more than 12 ps after the rest of its tap cannot climb further on the tap's
# tree. It gets a buffer of its own on the trunk, scheduled to the tap's ungated mean.
walk_tree
for {set pair 0} {$pair < 4} {incr pair} { set target($pair) [mean_arrival $ungated($pair)] }
puts $report "\nclock gate                                    tap  registers  before_ps  after_ps  target_ps  joins"
foreach gate [lsort [array names gated]] {
    set pair $tap_of([get_full_name [get_nets -of_objects [get_pins $gate/CLK]]])
    set before [mean_arrival $gated($gate)]
    if {$before - $target($pair) <= 12.0} continue
    set clock_iterm [$block findITerm $gate/CLK]
    set buffer [feed_buffer core_clk_[string map {. _ [ _ ] _} $gate] [list $clock_iterm] [$clock_iterm getNet]]
    set join [schedule_branch $buffer $gated($gate) $pair $target($pair) 0]
    set_dont_touch [get_cells [$buffer getName]]
    puts $report [format "%-45s %3d %10d %10.1f %9.1f %10.1f  %s" $gate $pair [llength $gated($gate)] $before \
        [mean_arrival $gated($gate)] $target($pair) $join]
}
estimate_parasitics -placement
walk_tree
puts $report ""
balance_groups $report

# input port registers ahead of the mean
# Their branch is scheduled 20 ps ahead of their tap's registers at SS, which takes one or two hold buffers off
# each of them. Sign-off bounds every port register to 44.45 ps of the port registers' mean, and these are half of
# them, so that is about as far as they can go. The paths from them to the next registers lose as much.
set port_advance 20.0
walk_tree
set port_clocks [lmap iterm $port_pins {get_pins [[$iterm getInst] getName]/CLK}]
set port_buffer [$block findInst core_clk_ports]
$port_buffer setDoNotTouch 0
set join [schedule_branch $port_buffer $port_clocks $port_pair \
    [expr {[group_arrival core_clk_tap$port_pair] - $port_advance}] 1]
$port_buffer setDoNotTouch 1
puts $report [format "\ninput port registers: %d, join %s, at %.1f ps at SS and %.1f ps at FF, %.1f ps ahead of tap %d" \
    [llength $port_clocks] $join [mean_arrival $port_clocks] [mean_arrival $port_clocks ff] \
    [expr {[group_arrival core_clk_tap$port_pair] - [mean_arrival $port_clocks]}] $port_pair]

# srams onto the register tree
# Each SRAM gets a buffer of its own on the trunk, since one pin loads a net as much as twenty flops. The SRAMs hold
# their inputs for 50 ps, which the write registers' clock-to-output and wires meet only with hold buffers when both
# clocks come together. Their write inputs have setup to spare (at least 108.8 ps on the Gram SRAMs and 297.5 ps on
# the register files in release 1.2), so the Gram SRAMs are scheduled 50 ps and the register files 100 ps ahead of
# their tap's registers at SS. Their read paths gain as much.
set sram_advance(fakeram7_64x256) 50.0
set sram_advance(fakeregfile_128x64) 100.0
estimate_parasitics -placement
walk_tree
for {set pair 0} {$pair < 4} {incr pair} { set target($pair) [group_arrival core_clk_tap$pair] }
puts $report [format "\n%-42s %3s  %-34s %10s %10s %10s" sram tap joins arrival_ps tap_ps ahead_ps]
dict for {name iterms} $sram_pins {
    lassign [centre [lindex $iterms 0]] x y
    set pair [nearest_tap $x]
    set buffer [feed_buffer core_clk_$name $iterms [$block findNet core_clk_tap${pair}_out]]
    set advance $sram_advance([[[$block findInst $name] getMaster] getName])
    set clock_pin [get_pins $name/[[[lindex $iterms 0] getMTerm] getName]]
    set join [schedule_branch $buffer [list $clock_pin] $pair [expr {$target($pair) - $advance}] 1]
    set_dont_touch [get_cells [$buffer getName]]
    set at [arrival $clock_pin]
    puts $report [format "%-42s %3d  %-34s %10.1f %10.1f %10.1f" $name $pair $join $at $target($pair) \
        [expr {$target($pair) - $at}]]
}

# taps against the tiles once more, with the SRAMs' loads on the trunk
estimate_parasitics -placement
walk_tree
puts $report ""
balance_groups $report
close $report
detailed_placement

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# chains in tree order
source flow/common/scan_order.tcl
estimate_parasitics -placement

# repairs
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -skip_vt_swap {*}$::setup_repair_options
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0 {*}$::setup_repair_options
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
