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
read_sdc $::env(SDC)
source [file join $::env(KIT_PLATFORM_DIR) setRC.tcl]
if {[file extension $design_in] eq ".odb"} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
}
