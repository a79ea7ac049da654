set view $::env(VIEW)
set label "$::env(LEVEL) $view $::env(MODE) $::env(CORNER)"
proc fail {message} {
    puts "FAIL $::label: $message"
    exit 1
}

# every object that a constraint names must exist
# The timer reads the calling command as a list when it warns, so the wrappers keep {*} out of their text.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command {}
    proc ::$command {args} [format {
        set found [uplevel 1 [linsert $args 0 ::sta::%1$s]]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "%1$s $args"
        }
        return $found
    } $command]
}

# libraries and netlist
# The model stands in a wrapper of its own, with the netlist's ports, because the timer links only a netlist.
if {[catch {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    if {$view eq "model"} {
        set netlist [open $::env(NETLIST)]
        set ports {}
        set declarations {}
        while {[gets $netlist line] >= 0} {
            if {[regexp {^\s*(wire|endmodule)\M} $line]} break
            if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
                lappend ports $name
                lappend declarations " $direction $range$name;"
            }
        }
        close $netlist
        if {[llength $ports] == 0} {
            error "no ports in $::env(NETLIST)"
        }
        set top $::env(LEVEL)_model
        set wrapper [file join $::env(OUT_DIR) $top.v]
        set out [open $wrapper w]
        puts $out "module $top ([join $ports {, }]);"
        puts $out [join $declarations \n]
        puts $out " $::env(LEVEL) u_model ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
        puts $out "endmodule"
        close $out
        read_verilog $wrapper
        link_design $top
    } else {
        read_verilog $::env(NETLIST)
        link_design $::env(LEVEL)
    }
} message]} {
    fail "the design was not read: $message"
}

# a timing view for every cell that connects
# Tap and fill cells have no pins in the netlist and no view, and stay out of timing.
set viewless {}
set blocks 0
foreach instance [sta::network_leaf_instances] {
    set cell [$instance liberty_cell]
    if {$cell ne "NULL"} {
        if {[$cell name] eq $::env(BLOCK)} {
            incr blocks
        }
        continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            lappend viewless "[get_full_name $instance] ([get_name [$instance cell]])"
            break
        }
    }
    $pins finish
}
if {[llength $viewless]} {
    fail "[llength $viewless] instances have no timing view, [join [lrange $viewless 0 4] {, }]"
}
if {$blocks != $::env(BLOCK_COUNT)} {
    fail "$blocks instances of $::env(BLOCK) are timed by their Liberty, not $::env(BLOCK_COUNT)"
}

# constraints, then parasitics
set unread [catch { read_sdc $::env(SDC) } message]
if {[llength $unmatched]} {
    fail "[llength $unmatched] constraints match nothing: [join $unmatched {; }]"
}
if {$unread} {
    fail "the constraints were not read: $message"
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {$::env(SPEF) ne ""} {
    if {[catch { read_spef $::env(SPEF) } message]} {
        fail "the parasitics were not read: $message"
    }

    # every driver whose net has a load, a cell's input or an output port, is annotated
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially unannotated drivers\.(.*)$} $annotation \
              -> count listed partial partial_listed]} {
        fail "unparsed annotation report:\n$annotation"
    }
    set bare {}
    foreach name [concat $listed $partial_listed] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "the annotation report names $name, which is no pin"
        }
        set net [$pin net]
        if {$net eq "NULL"} continue
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                lappend bare $name
                break
            }
        }
        $pins finish
    }
    if {[llength $bare]} {
        fail "[llength $bare] drivers have no parasitics, [join [lrange $bare 0 4] {, }]"
    }
}

# a clock and a constraint on every path
sta::redirect_string_begin
check_setup
set unchecked [string trim [sta::redirect_string_end]]
if {$unchecked ne ""} {
    fail "the constraints leave paths untimed:\n$unchecked"
}

# worst slack over all paths, and through each port alone, which the model also times
# A search frees the path ends of the one before, so each is read before the next. A port with no path of a kind
# (a clock or a constant) is written as "-".
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set port_rows {}
set port_worst [dict create max "" min ""]
foreach key {-from -to} ports [list [all_inputs] [all_outputs]] {
    foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
        set row [list $port]
        foreach side {max min} {
            set worst ""
            foreach end [find_timing_paths $key [get_ports $port] -path_delay $side -group_path_count 1] {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                lappend row -
                continue
            }
            lappend row [format %.2f $worst]
            if {[dict get $port_worst $side] eq "" || $worst < [dict get $port_worst $side]} {
                dict set port_worst $side $worst
            }
        }
        lappend port_rows [join $row \t]
    }
}
foreach side {max min} {
    if {[dict get $port_worst $side] eq ""} {
        fail "no path through the ports is timed for $side"
    }
}
set port_setup [dict get $port_worst max]
set port_hold [dict get $port_worst min]
set prefix [file join $::env(OUT_DIR) "$::env(LEVEL)_${view}_$::env(MODE)_$::env(CORNER)"]
set ports_out [open ${prefix}_ports.tsv w]
puts $ports_out [join $port_rows \n]
close $ports_out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 2 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2 > ${prefix}_hold.rpt
puts [format "RESULT %s %s %s %s %.2f %.2f %.2f %.2f" $::env(LEVEL) $view $::env(MODE) $::env(CORNER) \
    $setup $hold $port_setup $port_hold]
