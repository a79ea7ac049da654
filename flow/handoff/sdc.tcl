# design at one corner, timed as sign-off times it
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# port delays as the constraints set them
# Every call is kept with the line of the constraints that made it, so that a delay counted from a reference pin
# can be written back on that line as a number. The timer reads a caller's text as a list when it warns, so the
# wrappers keep {*} out of theirs.
set sdc_file [file normalize $::env(SDC)]
set calls {}
proc record {command arguments} {
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::sdc_file} {
            lappend ::calls [list [dict get $frame line] $command $arguments]
            return
        }
    }
    error "$command was called outside $::sdc_file"
}
foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    proc ::$command {args} "record $command \$args; uplevel 1 \[linsert \$args 0 ::sta::$command\]"
}
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF)

# clock arrival at each reference pin, rising edge, early and late
proc arrival {clock pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]:\n$text"
    }
    return [list $early $late]
}

# each delay counted from a reference pin, as a number from the clock's ideal edge
# An input delay starts from the pin's arrival and an output delay ends there, the late one for -max and the
# early one for -min, as the timer reads a reference pin.
set lines {}
set references {}
foreach call $calls {
    lassign $call line command arguments
    set words $arguments
    array unset keys
    array unset flags
    sta::parse_key_args $command words keys {-clock -reference_pin} \
        flags {-rise -fall -max -min -clock_fall -source_latency_included -network_latency_included -add_delay}
    if {![info exists keys(-reference_pin)]} {
        dict lappend lines $line {}
        continue
    }
    if {[info exists flags(-clock_fall)] || [info exists flags(-max)] == [info exists flags(-min)]} {
        error "line $line: a delay from a reference pin needs exactly one of -max and -min, on the rising edge"
    }
    set clock [get_name [get_clocks $keys(-clock)]]
    set pin $keys(-reference_pin)
    if {![sta::is_object $pin]} {
        set pin [get_pins $pin]
    }
    lassign [arrival $clock $pin] early late
    dict set references $clock [list [get_full_name $pin] $early $late]
    set side [expr {[info exists flags(-max)] ? "max" : "min"}]
    set offset [expr {$side eq "max" ? $late : $early}]
    set delay [lindex $words 0]
    set resolved [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
    dict lappend lines $line [list $clock $side [format %.4f $resolved]]
}

# the constraints again, with the helper's lines gone and every delay from a reference pin as a number
# A line that set a variable from the helper is replaced by the arrivals it stood for, and no later line may read
# that variable.
set source [open $::env(SDC)]
set text [split [read $source] \n]
close $source
if {[lindex $text end] eq ""} {
    set text [lrange $text 0 end-1]
}
set helper_variables {}
set out {}
set number 0
foreach text_line $text {
    incr number
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $text_line]} continue
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text_line -> variable clock]} {
        if {![dict exists $references $clock]} {
            error "line $number: $clock is never used as a reference"
        }
        lassign [dict get $references $clock] pin early late
        lappend helper_variables $variable
        lappend out "# $clock reaches $pin, the register nearest the mean of its tree, at [format %.4f $early] ps early"
        lappend out "# and [format %.4f $late] ps late: every -max delay below on $clock carries the late arrival, every -min"
        lappend out "# delay the early one, added at an input and taken off at an output."
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|clock_tree_built} $text_line]} {
        error "line $number: the helper is used in a way that can't be resolved: $text_line"
    }
    foreach variable $helper_variables {
        if {[regexp "\\\$$variable\\M" $text_line] && ![dict exists $lines $number]} {
            error "line $number reads \$$variable outside a port delay: $text_line"
        }
    }
    if {![dict exists $lines $number]} {
        lappend out $text_line
        continue
    }
    set values [lsort -unique [dict get $lines $number]]
    if {$values eq [list {}]} {
        lappend out $text_line
        continue
    }
    if {[llength $values] != 1 || {} in $values} {
        error "line $number sets more than one kind of delay: $values"
    }
    lassign [lindex $values 0] clock side resolved
    set pattern {^(\s*set_(?:input|output)_delay\s+)\{\*\}\$(\w+)(\s+-(?:max|min)\s+)(\S+)(\s+.*)$}
    if {![regexp $pattern $text_line -> head variable flag delay tail] || $variable ni $helper_variables} {
        error "line $number has no plain form to resolve: $text_line"
    }
    lappend out "$head-clock $clock$flag$resolved$tail"
}

# one blank line where the helper's lines stood, and the clocks through the routed tree
set lines_out {}
foreach text_line $out {
    if {$text_line eq "" && [lindex $lines_out end] eq ""} continue
    lappend lines_out $text_line
}
set out $lines_out
lappend out ""
lappend out "# clocks through the routed tree"
lappend out "set_propagated_clock \[all_clocks\]"

set sdc [open $::env(SDC_OUT) w]
puts $sdc "# generated by flow/handoff/sdc.tcl in OpenROAD from $::env(SDC) at $::env(CORNER_NAME), on"
puts $sdc "# $::env(DEF) (md5 [lindex [exec md5sum $::env(DEF)] 0]) with the parasitics"
puts $sdc "# $::env(SPEF) (md5 [lindex [exec md5sum $::env(SPEF)] 0])"
puts $sdc "# Times are in ps and capacitances in fF, the units of the ASAP7 libraries."
puts $sdc ""
puts $sdc [join $out \n]
close $sdc

dict for {clock reference} $references {
    puts [format "%s: reference %s, early %.4f ps, late %.4f ps" $clock {*}$reference]
}
puts [format "worst setup %.4f ps, worst hold %.4f ps with the reference pins" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
