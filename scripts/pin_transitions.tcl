# Worst transition at every input pin of the top's final layout at SS, by class of instance, on sign-off's SS
# parasitics and the functional constraints; a report and no check (sign-off's electrical check judges the pins).
source flow/common/load.tcl
if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} { error "no SPEF of sign-off's SS parasitics given" }
read_spef $::env(SPEF)
set block [ord::get_db_block]
set bounds {150 227 320}
set stats {}
foreach class {macro tile cell} {
    dict set stats $class [dict create pins 0 over150 0 over227 0 over320 0 worst 0 at -]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fake* $master]} {
        set class macro
    } elseif {[[$inst getMaster] isBlock]} {
        set class tile
    } else {
        set class cell
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} { error "no timer pin for [$inst getName]/[[$iterm getMTerm] getName]" }
        set slew [get_property $pin slew_max]
        set entry [dict get $stats $class]
        dict incr entry pins
        foreach bound $bounds {
            if {$slew > $bound} { dict incr entry over$bound }
        }
        if {$slew > [dict get $entry worst]} {
            dict set entry worst $slew
            dict set entry at [get_full_name $pin]
        }
        dict set stats $class $entry
    }
}
set out [open $::env(REPORT_OUT) w]
puts $out "input pins of the top at SS, sign-off's parasitics ($::env(SPEF)), functional constraints"
puts $out [format "%-7s %7s %9s %9s %9s %9s  %s" class pins ">150ps" ">227ps" ">320ps" worst_ps "at"]
dict for {class entry} $stats {
    puts $out [format "%-7s %7d %9d %9d %9d %9.1f  %s" $class [dict get $entry pins] [dict get $entry over150] \
        [dict get $entry over227] [dict get $entry over320] [dict get $entry worst] [dict get $entry at]]
}
close $out
