# Extraction takes the resistance of vias from the database, where the technology LEF leaves it at zero, so the cut
# layers get the resistances that the platform gives its estimates, as sign-off gives them. Without them the
# extracted clock leaves read up to 16 ps faster at FF than sign-off's, and scan hops that met hold here missed it
# there.
proc extract_wires {args} {
    set rc [open [file join $::env(KIT_PLATFORM_DIR) setRC.tcl]]
    set text [read $rc]
    close $rc
    foreach {-> layer resistance} [regexp -all -inline {set_layer_rc -via (V\d) -resistance ([-0-9.Ee+]+)} $text] {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000}]
    }
    extract_parasitics -ext_model_file $::env(KIT_RC_RULES) {*}$args
}
