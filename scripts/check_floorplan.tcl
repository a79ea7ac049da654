# floorplan and scan targets of a placed level, read from its DEF
# usage: openroad -exit scripts/check_floorplan.tcl, with LEVEL, DEF, LEFS and SIGNAL_LAYERS in the environment

set level $::env(LEVEL)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set die_width [expr {($die_x1 - $die_x0) / double($dbu)}]
set die_height [expr {($die_y1 - $die_y0) / double($dbu)}]
puts [format "die %.3f x %.3f um" $die_width $die_height]

# routing layers
set signal_top [lindex [split $::env(SIGNAL_LAYERS) -] end]
set expected_top [dict get {det_tile M5 farsund_det M7} $level]
if {$signal_top eq $expected_top} {
    pass "signal layers end at $signal_top"
} else {
    fail "signal layers end at $signal_top, the specification's top layer is $expected_top"
}
set top_level [[$tech findLayer $expected_top] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] on [[$box getTechLayer] getName], above $expected_top"
            }
        }
    }
}

# pin sides
proc pin_side {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east \
                        [expr {$y - $die_y0}] south [expr {$die_y1 - $y}] north]
    set best {}
    foreach {distance side} $distances {
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $side]
        }
    }
    return [lindex $best 1]
}

if {$level eq "det_tile"} {
    set sides {
        row_data* west bcast_* west
        res_* east
        core_clk south core_rst_n south tile_index* south scan_* south
    }
} else {
    set sides {
        gram_* west mf_* west
        sym_* east
        ring_* south scan_* south core_clk south core_rst_n south ring_clk south ring_rst_n south
    }
}
set checked_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted {}
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq {}} {
        fail "pin $name has no side in the specification"
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        fail "pin $name is not placed"
        continue
    }
    set side [pin_side $bterm]
    if {$side ne $wanted} {
        fail "pin $name on the $side edge, wanted $wanted"
    }
    incr checked_pins
}
pass "$checked_pins pins checked for their edge"

# utilization and outline
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set rbox [$row getBBox]
    set row_area [expr {$row_area + [$rbox dx] * double([$rbox dy]) / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "utilization %.1f%% of the rows (cells %.1f um2, rows %.1f um2, macros %.1f um2, core %.1f um2)" \
          $utilization $cell_area $row_area $macro_area $core_area]

if {$level eq "det_tile"} {
    set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
    if {$aspect >= 1.0 && $aspect <= 1.4} {
        pass [format "aspect 1:%.2f" $aspect]
    } else {
        fail [format "aspect 1:%.2f outside 1:1 to 1:1.4" $aspect]
    }
    # the starting utilization is judged before repair, with the scan flops in
    if {abs($utilization - 58.0) <= 1.0} {
        pass [format "starting utilization %.1f%% within a point of 58%%" $utilization]
    } else {
        fail [format "starting utilization %.1f%%, the specification's is 58%%" $utilization]
    }
}

# tiles, macros and keep-outs at the top
if {$level eq "farsund_det"} {
    set tile_columns {}
    for {set k 0} {$k < 16} {incr k} {
        set inst [$block findInst u_tile_$k]
        if {$inst eq "NULL"} {
            fail "tile u_tile_$k missing"
            continue
        }
        set column [expr {2 * ($k / 4) + ($k % 2)}]
        set north [expr {($k % 4) < 2}]
        set orient [$inst getOrient]
        set wanted [expr {$north ? "R0" : "MX"}]
        if {$orient ne $wanted} {
            fail "u_tile_$k is $orient, wanted $wanted"
        }
        set box [$inst getBBox]
        dict lappend tile_columns $column [list [$box xMin] [$box xMax] [$box yMin] $north]
    }
    set spine_y [expr {($die_y0 + $die_y1) / 2}]
    set previous_right {}
    foreach column [lsort -integer [dict keys $tile_columns]] {
        set left {}
        set right {}
        foreach entry [dict get $tile_columns $column] {
            lassign $entry x0 x1 y0 north
            if {($north && $y0 < $spine_y) || (!$north && $y0 > $spine_y)} {
                fail "a tile of column $column is on the wrong side of the spine"
            }
            if {$left eq {} || $x0 < $left} { set left $x0 }
            if {$right eq {} || $x1 > $right} { set right $x1 }
        }
        if {$previous_right ne {}} {
            set channel [expr {($left - $previous_right) / double($dbu)}]
            if {$channel > 12.0} {
                fail [format "channel of %.2f um before column %d, more than 12 um" $channel $column]
            }
        }
        set previous_right $right
    }
    pass "tile rows, orientations and channels checked"

    set gram_macros 0
    set iterate_macros 0
    set macro_boxes {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram7_64x256"} {
            incr gram_macros
        } elseif {$master eq "fakeregfile_128x64"} {
            incr iterate_macros
        } else {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] > $spine_y + 60 * $dbu || [$box yMax] < $spine_y - 60 * $dbu} {
            fail "[$inst getName] is not in the spine"
        }
        lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # keep-outs: no row and no standard cell within a micron of a macro
    set keep_out [expr {1 * $dbu}]
    set crowded 0
    foreach entry $macro_boxes {
        lassign $entry name x0 y0 x1 y1
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMin] < $x1 + $keep_out && [$rbox xMax] > $x0 - $keep_out &&
                [$rbox yMin] < $y1 + $keep_out && [$rbox yMax] > $y0 - $keep_out} {
                fail "row [$row getName] enters the keep-out of $name"
                incr crowded
                break
            }
        }
    }
    if {$crowded == 0} {
        pass "no row within 1 um of a macro"
    }
    if {$gram_macros == 8 && $iterate_macros == 6} {
        pass "8 Gram and 6 iterate macros in the spine"
    } else {
        fail "$gram_macros Gram and $iterate_macros iterate macros, wanted 8 and 6"
    }
}

# scan chains, traced from each scan_out port back through the SI pins
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc clock_root {inst} {
    set term [$inst findITerm CLK]
    set guard 0
    while {$term ne "NULL" && $guard < 64} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq {}} {
            return {}
        }
        set cell [$driver getInst]
        set term [$cell findITerm CLK]
        if {$term eq "NULL"} {
            set term [$cell findITerm A]
        }
        incr guard
    }
    return {}
}

set chain_count 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    incr chain_count
    set net [$bterm getNet]
    set flops 0
    set roots {}
    set guard 0
    while {$guard < 100000} {
        incr guard
        set driver [driver_of $net]
        if {$driver eq {}} {
            if {[llength [$net getBTerms]] > 1 || [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
                break
            }
            fail "chain at [$bterm getName] breaks at net [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            break
        }
        set si [$inst findITerm SI]
        if {$si ne "NULL"} {
            incr flops
            set root [clock_root $inst]
            if {$root ni $roots} {
                lappend roots $root
            }
            set net [$si getNet]
        } else {
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                fail "chain at [$bterm getName] passes [$master getName], which is no flop or buffer"
                break
            }
            set net [$input getNet]
        }
        if {$net eq "NULL"} {
            fail "chain at [$bterm getName] ends on an open scan input"
            break
        }
    }
    if {$flops > 500} {
        fail "chain at [$bterm getName] holds $flops flops, more than 500"
    }
    if {[llength $roots] > 1} {
        fail "chain at [$bterm getName] mixes clocks: $roots"
    }
}
set expected_chains [dict get {det_tile 5 farsund_det 96} $level]
if {$chain_count == $expected_chains} {
    pass "$chain_count chains traced, each at most 500 flops of one clock"
} else {
    fail "$chain_count scan outputs, wanted $expected_chains"
}

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL $level: $failures findings"
    exit 1
}
puts "FLOORPLAN CHECK PASS $level"
