source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)

# settings of the layout tool, kept with the tools
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

# The weakest cells and the hold buffers are kept out of repairs, which else string thousands of them along
# the broadcast buses that cross the spine.
set_dont_use {*xp*_ASAP7_* *x1p*_ASAP7_* HB*}

# write registers between their macros
# Each of these registers writes the same word into macros at both ends of the spine, and the placer, which
# counts a net's box and not the path to its farthest pin, left them beside their sources at one end, 440 um from
# the farthest Gram macros and 280 um from the east MF macro. Each group is fenced into a strip midway between its
# outermost macro pins, so that no macro is more than half the span away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_width 6.0
proc pin_x_range {macro_pattern pin_pattern} {
    set low ""
    set high ""
    foreach inst [get_cells -hierarchical $macro_pattern] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {![string match $pin_pattern [get_property $pin lib_pin_name]]} continue
            set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            if {$low eq "" || $x < $low} { set low $x }
            if {$high eq "" || $x > $high} { set high $x }
        }
    }
    list $low $high
}
set rows [$block getRows]
set spine_low [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set spine_high [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set fence_report [open [file join $out_dir fences.rpt] w]
puts $fence_report "group                      registers  macro pins from   to (um)   strip (um)"
foreach {group registers macros pins} {
    gram_write  {u_gram_store.even_data* u_gram_store.odd_data*}  u_gram_store.u_bank*_macro*.u_ram  wd_in*
    mf_write    {u_mf_in.write_data* u_mf_in.write_address*}    u_iter_store.u_*_mf.u_regfile  w*_in*
    iter_write  {u_iter_store.write_data* u_iter_store.write_address*}  {u_iter_store.u_*_a.u_regfile u_iter_store.u_*_b.u_regfile}  w*_in*
} {
    set low ""
    set high ""
    foreach macro $macros {
        lassign [pin_x_range $macro $pins] l h
        if {$low eq "" || $l < $low} { set low $l }
        if {$high eq "" || $h > $high} { set high $h }
    }
    set middle [expr {($low + $high) / 2}]
    set x0 [expr {round($middle - $strip_width * $dbu / 2)}]
    set x1 [expr {round($middle + $strip_width * $dbu / 2)}]
    set region [odb::dbRegion_create $block $group]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $spine_low $x1 $spine_high
    set fence [odb::dbGroup_create $region $group]
    set count 0
    foreach pattern $registers {
        foreach cell [get_cells -hierarchical $pattern] {
            $fence addInst [$block findInst [get_full_name $cell]]
            incr count
        }
    }
    puts $fence_report [format "%-26s %9d  %8.1f %8.1f   %7.1f %7.1f" $group $count [expr {$low / double($dbu)}] \
        [expr {$high / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}
close $fence_report

# global placement
# Timing-driven placement leaves the netlist alone. Its own buffering, made while the cells are still heaped,
# more than doubled the spine's cells, so buffers come only from the repair on the finished placement.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6 -random_seed 1

# scan chains
source flow/common/scan_stitch.tcl

# constraints
# With the chains stitched every port and register is in place, so a gap in the constraints stops the flow here.
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops \
    > [file join $out_dir check_setup.rpt]
set check [open [file join $out_dir check_setup.rpt]]
set gaps [regexp -all -line {^Warning} [read $check]]
close $check
if {$gaps} { error "$gaps kinds of gaps in the constraints, listed in check_setup.rpt" }

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
