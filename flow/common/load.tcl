# corners: both, or the one that CORNER names
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
    set upper [string toupper $corner]
    set extra EXTRA_${upper}_LIBS
    foreach lib [concat $::env(KIT_${upper}_LIBS) [expr {[info exists ::env($extra)] ? $::env($extra) : ""}]] {
        read_liberty -corner $corner $lib
    }
}

# design, from a netlist or from the last stage's database
set design_in $::env(DESIGN_IN)
if {[file extension $design_in] eq ".odb"} {
    read_db $design_in
} else {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef [concat $::env(KIT_CELL_LEFS) [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
        read_lef $lef
    }
    read_verilog $design_in
    link_design $::env(TOP)
}

# constraints, wire values and layers
# behind a built tree the clocks are propagated, and the port budgets count from the registers' mean arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
source [file join $::env(KIT_PLATFORM_DIR) setRC.tcl]
if {[file extension $design_in] eq ".odb"} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
}
