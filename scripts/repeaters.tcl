read_db $::env(DESIGN_IN)
set block [ord::get_db_block]

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# repeaters of the repairs, hold buffers and clock buffers, by the names that the flow gives them
set counts [dict create repair 0 hold 0 clock 0]
foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    set name [$inst getName]
    if {[regexp {^(clkbuf|clkinv|core_clk|ring_clk)} $name]} {
        dict incr counts clock
    } elseif {[string match hold* $name]} {
        dict incr counts hold
    } else {
        dict incr counts repair
    }
}

# the buffer and inverter trees behind each broadcast register output, hold buffers left out
set outputs 0
set repeaters 0
set sinks 0
foreach inst [$block getInsts] {
    if {![string match u_bcast.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        incr outputs
        set queue [list [$iterm getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[is_repeater $cell] && ![string match hold* [$cell getName]]} {
                    incr repeaters
                    foreach pin [$cell getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
                    }
                } else {
                    incr sinks
                }
            }
        }
    }
}
if {$outputs == 0} { error "no broadcast register outputs found" }
puts [format "repeaters placed by the repairs  %6d" [dict get $counts repair]]
puts [format "hold buffers                     %6d" [dict get $counts hold]]
puts [format "clock buffers and inverters      %6d" [dict get $counts clock]]
puts [format "broadcast register outputs       %6d, with %d repeaters behind them, driving %d loads" \
    $outputs $repeaters $sinks]
