# clock latency, skew and slew at the register clock pins, each corner alone
set clock_file [open [file join $out_dir clock.rpt] w]
set summary [open [file join $out_dir summary.rpt] a]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        with_output_to_variable text { report_clock_latency -clocks $clock -scenes $scene -digits 1 }
        with_output_to_variable setup { report_clock_skew -setup -clocks $clock -scenes $scene -digits 1 }
        with_output_to_variable hold { report_clock_skew -hold -clocks $clock -scenes $scene -digits 1 }
        puts $clock_file "== $name at [string toupper $scene]\n$text\n$setup\n$hold"
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\s*\n\s*([-0-9.]+) skew} $text -> early late spread]} {
            error "no rise latency of $name at $scene in the clock report"
        }
        puts $summary [format "%-8s latency at %-3s %6.1f to %6.1f ps, spread %5.1f ps" $name \
            [string toupper $scene] $early $late $spread]
    }
}

# largest slew at a register clock pin, over the corners loaded
set slowest 0.0
foreach pin [all_registers -clock_pins] {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
puts $clock_file [format "largest slew at a register clock pin: %.1f ps" $slowest]
puts $summary [format "largest clock pin slew   %8.1f ps" $slowest]
close $clock_file
close $summary
