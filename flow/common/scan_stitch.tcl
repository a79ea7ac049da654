set block [ord::get_db_block]
set max_length 500

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# scan flops by clock
# SCAN_CHAINS names each clock's chains, as in "core_clk:0-4 ring_clk:5", and chain n runs from scan_in[n] to
# scan_out[n].
set report [open [file join $out_dir chains.rpt] w]
puts $report "chain clock          flops  wire_um  first / last"
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock range
    lassign [split $range -] first_chain last_chain
    if {$last_chain eq ""} { set last_chain $first_chain }
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SI] eq "NULL"} continue
        lappend flops [concat [list $inst] [inst_center $inst]]
    }
    set count [expr {$last_chain - $first_chain + 1}]
    if {[llength $flops] > $count * $max_length} {
        error "$clock has [llength $flops] scan flops for $count chains of $max_length"
    }

    # strips of equal count from west to east
    # each chain climbs the west half of its strip and comes down the east half, so that both ends lie at the
    # south edge.
    set flops [lsort -integer -index 1 $flops]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
        set start [expr {($chain - $first_chain) * $size}]
        set strip [lrange $flops $start [expr {$start + $size - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set order [lmap flop [concat $up $down] { lindex $flop 0 }]

        # a synchronizer's first stage never ends a chain
        if {[info exists ::env(SCAN_NOT_LAST)] && [llength $order] > 1
            && [string match $::env(SCAN_NOT_LAST) [[lindex $order end] getName]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        # scan_in, the flops QN to SI, scan_out
        set from [port_net $block "scan_in\[$chain\]"]
        set wire 0
        set previous ""
        foreach inst $order {
            [$inst findITerm SI] connect $from
            set from [[$inst findITerm QN] getNet]
            if {$from eq "NULL"} {
                set from [odb::dbNet_create $block "[$inst getName].scan"]
                [$inst findITerm QN] connect $from
            }
            if {$previous ne ""} {
                lassign [inst_center $previous] x0 y0
                lassign [inst_center $inst] x1 y1
                set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set previous $inst
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$out getNet]
        $out disconnect
        $out connect $from
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
            odb::dbNet_destroy $tied
        }
        puts $report [format "%5d %-12s %7d %8.1f  %s / %s" $chain $clock [llength $order] \
            [expr {$wire / double([$block getDbUnitsPerMicron])}] \
            [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [[lindex $order end] getName]]]
    }
}

# every scan flop belongs to a chain
set loose 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] eq "NULL"} { incr loose }
}
puts $report "scan flops outside any chain: $loose"
close $report
if {$loose} {
    error "$loose scan flops are on no chain"
}
