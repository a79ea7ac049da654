# constraints without set_driving_cell
# the clock port's driving cell would count into every arc of the timing view, so it is left out here.
set views_dir [file join [file dirname $::env(STAGE_DIR)] views]
file mkdir $views_dir
set constraints [open $::env(SDC)]
set text [read $constraints]
close $constraints
set ::env(SDC) [file join $views_dir "[file rootname [file tail $::env(SDC)]]_$::env(CORNER).sdc"]
set copy [open $::env(SDC) w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $copy

# timing view of one corner, on extracted wires once the layout is routed, and the abstract beside the slow one
source flow/common/load.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -corner $::env(CORNER) -library_name $::env(TOP)_$::env(CORNER) \
    [file join $views_dir $::env(TOP)_$::env(CORNER).lib]
if {$::env(CORNER) eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $::env(TOP).lef]
}
