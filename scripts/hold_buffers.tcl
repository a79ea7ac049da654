# Hold buffers by the pins that they feed: a report, not a check.
# Each hold buffer (the hold repair names its buffers hold*) is followed forward through the buffers and
# inverters behind it, hold buffers included, to the pins that end that tree, and is counted once, in the first
# class, by the kind of every end:
#   SI      every end is a scan input of a register
#   D       every end is a data input of a register
#   SRAM    every end is an input of an SRAM macro
#   port    every end is an output port
#   other   anything else: inputs of hardened blocks or of logic gates, or ends of more than one kind
# Each buffer is also followed backward through buffers and inverters to its driver, and counted under the
# input port, register, SRAM, hardened block or logic gate that drives it. The unit split names the first level of the hierarchy of the
# ends, data and scan inputs together.
read_db $::env(DESIGN_IN)
set block [ord::get_db_block]
set out [open $::env(REPORT_OUT) w]

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}
proc is_hold {inst} {
    expr {[string match hold* [$inst getName]] && [is_repeater $inst]}
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# the ends behind a buffer, as {kind unit} pairs
proc ends_of {inst} {
    set ends {}
    set queue [list [output_net $inst]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[is_repeater $cell]} {
                lappend queue [output_net $cell]
                continue
            }
            set master [$cell getMaster]
            set pin [[$iterm getMTerm] getName]
            set name [string map {\\ ""} [$cell getName]]
            set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(own level)"}]
            if {[string match fake* [$master getName]]} {
                lappend ends [list SRAM $unit]
            } elseif {[$master isBlock]} {
                lappend ends [list block $unit]
            } elseif {[$master isSequential] && $pin eq "SI"} {
                lappend ends [list SI $unit]
            } elseif {[$master isSequential] && $pin eq "D"} {
                lappend ends [list D $unit]
            } else {
                lappend ends [list other $unit]
            }
        }
    }
    return $ends
}

# the driver ahead of a buffer: an input port, a register, or other
proc source_of {inst} {
    set net [input_net $inst]
    for {set steps 0} {$net ne "NULL" && $steps < 1000} {incr steps} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "input port" }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "none" }
        if {![is_repeater $driver]} {
            set master [$driver getMaster]
            if {[string match fake* [$master getName]]} { return "SRAM" }
            if {[$master isBlock]} { return "block" }
            return [expr {[$master isSequential] ? "register" : "logic"}]
        }
        set net [input_net $driver]
    }
    return "none"
}

set classes {SI D SRAM port other}
foreach class $classes { set count($class) 0 }
set total 0
array set by_unit {}
array set by_source {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set ends [ends_of $inst]
    set kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
    if {[llength $kinds] == 1 && $kinds in {SI D SRAM port}} {
        set class $kinds
    } else {
        set class other
    }
    incr count($class)
    if {$class eq "other"} {
        set key [join $kinds +]
        if {![info exists other_kinds($key)]} { set other_kinds($key) 0 }
        incr other_kinds($key)
    }
    # the unit of most of the ends
    set units {}
    foreach end $ends { dict incr units [lindex $end 1] }
    set unit ""
    set most 0
    dict for {name n} $units {
        if {$n > $most} { set most $n; set unit $name }
    }
    if {$unit eq ""} { set unit "(none)" }
    if {$class in {SI D}} {
        if {![info exists by_unit($unit)]} { set by_unit($unit) 0 }
        incr by_unit($unit)
    }
    set key "$class,[source_of $inst]"
    if {![info exists by_source($key)]} { set by_source($key) 0 }
    incr by_source($key)
}

puts $out "hold buffers of [$block getName] in $::env(DESIGN_IN)"
puts $out [format "%-8s %8s" class buffers]
foreach class $classes { puts $out [format "%-8s %8d" $class $count($class)] }
puts $out [format "%-8s %8d" total $total]
puts $out "\nother, by the kinds of pin that they feed (block: an input of a hardened block, other: of a logic gate)"
foreach key [lsort [array names other_kinds]] { puts $out [format "%-24s %8d" $key $other_kinds($key)] }
puts $out "\nby driver ahead of the buffer"
puts $out [format "%-8s %-12s %8s" class driver buffers]
foreach key [lsort [array names by_source]] {
    lassign [split $key ,] class source
    puts $out [format "%-8s %-12s %8d" $class $source $by_source($key)]
}
puts $out "\nbefore register inputs (SI and D classes), by the unit of their ends, data and scan inputs together"
foreach unit [lsort [array names by_unit]] { puts $out [format "%-36s %8d" $unit $by_unit($unit)] }
close $out
