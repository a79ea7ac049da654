# chains in clock tree order
# Global placement stitched the chains by location, before the tree existed, so consecutive flops of a chain sat
# on different leaves and every such hop took hold buffers: a hop has no logic, and between leaves the timer
# removes less of the common clock path. Once the tree stands, each clock's scan flops are listed leaf by leaf,
# walking the tree depth first from its port with the nearest branch next, and cut into the same chains again.
# Each chain then ends on the leaf of its own flops whose clock comes nearest the mean of the registers, because
# its scan_out has an output budget in the functional mode.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length 500
set out_dir $::env(STAGE_DIR)

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc scan_distance {inst} {
    lassign [scan_centre $inst] x y
    expr {abs($x - [lindex $::scan_cursor 0]) + abs($y - [lindex $::scan_cursor 1])}
}
proc scan_nearest {insts} {
    set best [lindex $insts 0]
    foreach inst $insts {
        if {[scan_distance $inst] < [scan_distance $best]} { set best $inst }
    }
    return $best
}
proc scan_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# depth-first walk of a clock net, appending {flop leaf_net} to scan_order
proc scan_walk {net} {
    global scan_order scan_cursor scan_seen
    if {[dict exists $scan_seen [$net getId]]} return
    dict set scan_seen [$net getId] 1
    set flops {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
        } elseif {[regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    while {[llength $flops]} {
        set flop [scan_nearest $flops]
        set flops [lsearch -all -inline -not -exact $flops $flop]
        lappend scan_order [list $flop $net]
        set scan_cursor [scan_centre $flop]
    }
    while {[llength $cells]} {
        set cell [scan_nearest $cells]
        set cells [lsearch -all -inline -not -exact $cells $cell]
        set below [scan_output_net $cell]
        if {$below ne "NULL"} { scan_walk $below }
    }
}

# clock arrival at a pin, midway between the early and the late edge, in one corner
proc scan_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at $pin" }
    expr {($early + $late) / 2}
}

# the net that feeds the first SI of a chain, and the pin that takes its last QN
proc scan_head {port} {
    set queue [list [[$::block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            set below [scan_output_net [$iterm getInst]]
            if {$below ne "NULL"} { lappend queue $below }
        }
    }
    error "no scan flop behind $port"
}
proc scan_tail {port} {
    set bterm [$::block findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [$inst findITerm A] }
    }
    return $bterm
}

set corners [lmap scene [sta::scenes] { $scene name }]
set scan_not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : ""}]
set report [open [file join $out_dir chains.rpt] w]
puts $report "chain clock      flops leaves wire_um  last flop, clock against the registers' mean by corner (ps)"
set chained 0

# heads and tails of every chain before any is restitched
foreach entry $::env(SCAN_CHAINS) {
    lassign [split [lindex [split $entry :] 1] -] first_chain last_chain
    if {$last_chain eq ""} { set last_chain $first_chain }
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
        set head($chain) [scan_head "scan_in\[$chain\]"]
        set tail($chain) [scan_tail "scan_out\[$chain\]"]
    }
}

foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock range
    lassign [split $range -] first_chain last_chain
    if {$last_chain eq ""} { set last_chain $first_chain }
    set count [expr {$last_chain - $first_chain + 1}]

    # flops in tree order
    set scan_order {}
    set scan_seen [dict create]
    set scan_cursor {0 0}
    scan_walk [[$block findBTerm $clock] getNet]
    set size [expr {int(ceil(double([llength $scan_order]) / $count))}]
    if {$size > $max_length} {
        error "$clock has [llength $scan_order] scan flops for $count chains of $max_length"
    }
    foreach corner $corners { set mean($corner) [mean_clock_arrival $clock $corner] }

    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
        set start [expr {($chain - $first_chain) * $size}]
        set members [lrange $scan_order $start [expr {$start + $size - 1}]]

        # the leaf nearest the mean goes last
        set leaves {}
        foreach member $members { dict lappend leaves [[lindex $member 1] getName] $member }
        set best ""
        set best_gap ""
        dict for {leaf group} $leaves {
            set pin "[[lindex $group 0 0] getName]/CLK"
            set gap 0.0
            foreach corner $corners {
                set gap [expr {max($gap, abs([scan_arrival $pin $corner] - $mean($corner)))}]
            }
            if {$best eq "" || $gap < $best_gap} {
                set best $leaf
                set best_gap $gap
            }
        }
        set order {}
        dict for {leaf group} $leaves {
            if {$leaf ne $best} { set order [concat $order [lmap member $group {lindex $member 0}]] }
        }
        set order [concat $order [lmap member [dict get $leaves $best] {lindex $member 0}]]

        # a synchronizer's first stage never ends a chain
        if {$scan_not_last ne "" && [string match $scan_not_last [[lindex $order end] getName]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        # restitch: the head net to the first SI, each QN to the next SI, the last QN to the tail
        set from $head($chain)
        set wire 0
        set previous ""
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $from
            set from [[$inst findITerm QN] getNet]
            if {$from eq "NULL"} {
                set from [odb::dbNet_create $block "[$inst getName].scan"]
                [$inst findITerm QN] connect $from
            }
            if {$previous ne ""} {
                lassign [scan_centre $previous] x0 y0
                lassign [scan_centre $inst] x1 y1
                set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set previous $inst
        }
        # the top's port buffers are held against the repairs, so the hold is lifted for the move
        set held 0
        if {[string match *ITerm* $tail($chain)] && [[$tail($chain) getInst] isDoNotTouch]} {
            set held 1
            [$tail($chain) getInst] setDoNotTouch 0
        }
        $tail($chain) disconnect
        $tail($chain) connect $from
        if {$held} { [$tail($chain) getInst] setDoNotTouch 1 }
        incr chained [llength $order]

        set last [lindex $order end]
        set offsets [lmap corner $corners {
            format "%s %+.1f" $corner [expr {[scan_arrival "[$last getName]/CLK" $corner] - $mean($corner)}]
        }]
        puts $report [format "%5d %-10s %5d %6d %7.1f  %s, %s" $chain $clock [llength $order] [dict size $leaves] \
            [expr {$wire / double($dbu)}] [string map {\\ ""} [$last getName]] [join $offsets ", "]]
    }
}

# every scan flop on a chain once
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} { incr scan_flops }
}
puts $report "scan flops $scan_flops, on chains $chained"
if {$chained != $scan_flops} {
    close $report
    error "$chained of $scan_flops scan flops are on the chains"
}

# repeaters and nets that fed only the old hops
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [scan_output_net $inst]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr loads }
        }
        if {$loads} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
    }
}
foreach net [$block getNets] {
    if {![string match *.scan [$net getName]]} continue
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr loads }
    }
    if {$loads == 0} { odb::dbNet_destroy $net }
}
puts $report "repeaters left without loads and removed: $removed"
close $report
