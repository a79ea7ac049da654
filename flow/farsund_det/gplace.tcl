source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)

# settings of the layout tool, kept with the tools
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

# The weakest cells and the hold buffers are kept out of repairs, which else string thousands of them along
# the broadcast buses that cross the spine.
set_dont_use {*xp*_ASAP7_* *x1p*_ASAP7_* HB*}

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
