# The layout tool's own extraction gave the tile 10.7% more wire capacitance than sign-off's, and its setup 11 ps
# less, so the views are extracted here by OpenROAD from the final DEF, as sign-off extracts them.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# cut resistances
# The technology LEF leaves every cut at zero ohms, so the cuts take the platform's estimates per cut, as sign-off
# gives them. The platform states them in kilohms.
set rc [open [file join $::env(KIT_PLATFORM_DIR) setRC.tcl]]
set text [read $rc]
close $rc
set cuts [regexp -all -inline {set_layer_rc -via (V\d) -resistance ([-0-9.Ee+]+)} $text]
if {[llength $cuts] == 0} {
    error "no via resistances in setRC.tcl"
}
foreach {-> layer resistance} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000}]
}

# one rule set
# The kit's rules hold a single model, the nominal one, so this file serves both the slow (max RC) and the fast
# (min RC) corner, as it does at sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RC_RULES)
write_spef $::env(SPEF_OUT)
