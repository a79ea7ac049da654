lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# libraries, those of macros and hardened blocks last
foreach lib [concat $::env(KIT_SS_LIBS) [expr {[info exists ::env(EXTRA_SS_LIBS)] ? $::env(EXTRA_SS_LIBS) : ""}]] {
    read_liberty $lib
}
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
    read_lef $lef
}
set_dont_use $::env(KIT_DONT_USE)

# design rules
# registers keep their names, their polarity and their equal twins, so that the sign-off register check and the
# equivalence job can pair every flop of the netlist with its RTL register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
lassign $::env(KIT_TIE_CELLS) tie_low low_pin tie_high high_pin
set_tie_cells -low [list $tie_low $low_pin] -high [list $tie_high $high_pin] -per_port

set boxes {}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SLVT cells are priced at 1.3 times their area, which keeps their share low here and leaves the specification's
# 25% to the repairs after placement.
set_layout_estimate -figures {leak_price 0.3}

synthesize -stages [file join $out_dir stages]

# reports
report_results > [file join $out_dir synth.rpt]
report_cell_usage -flat > [file join $out_dir cell_usage.rpt]
report_checks -path_count 10 > [file join $out_dir paths.rpt]
write_register_record [file join $out_dir registers.tsv]
write_netlist [file join $out_dir $top.v]

# cell, flop and threshold counts
array set count {cells 0 flops 0 clock_gates 0 ties 0 LVT 0 SLVT 0}
set area 0.0
set usage [open [file join $out_dir cell_usage.rpt]]
while {[gets $usage line] >= 0} {
    if {[scan $line "%d %f %s" number cell_area cell] != 3 || $cell eq "cells"} continue
    incr count(cells) $number
    set area [expr {$area + $cell_area}]
    if {[string match DFF* $cell] || [string match SDF* $cell]} { incr count(flops) $number }
    if {[string match ICG* $cell]} { incr count(clock_gates) $number }
    if {[string match TIE* $cell]} { incr count(ties) $number }
    if {[string match *_SL $cell]} { incr count(SLVT) $number } elseif {[string match *_L $cell]} { incr count(LVT) $number }
}
close $usage
set report [open [file join $out_dir counts.rpt] w]
puts $report [format "%-12s %8d" cells $count(cells)]
puts $report [format "%-12s %8d" flops $count(flops)]
puts $report [format "%-12s %8d" clock_gates $count(clock_gates)]
puts $report [format "%-12s %8d" ties $count(ties)]
puts $report [format "%-12s %8d  %5.1f%%" LVT $count(LVT) [expr {100.0 * $count(LVT) / $count(cells)}]]
puts $report [format "%-12s %8d  %5.1f%%" SLVT $count(SLVT) [expr {100.0 * $count(SLVT) / $count(cells)}]]
puts $report [format "%-12s %8.1f um2" area $area]
close $report
