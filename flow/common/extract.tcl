# Extraction takes the resistance of vias from the database, where the technology LEF leaves it at zero, so the cut
# layers get the resistances that the platform gives its estimates, as sign-off gives them. Without them the
# extracted clock leaves read up to 16 ps faster at FF than sign-off's, and scan hops that met hold here missed it
# there. The wires then go to the timer through a SPEF file, read for each corner, which keeps the coupling to
# neighbours as load: handed over directly they left it out, and the long write buses to the iterate macros read
# 40 ps faster here than at sign-off.
proc extract_wires {spef} {
    set rc [open [file join $::env(KIT_PLATFORM_DIR) setRC.tcl]]
    set text [read $rc]
    close $rc
    foreach {-> layer resistance} [regexp -all -inline {set_layer_rc -via (V\d) -resistance ([-0-9.Ee+]+)} $text] {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000}]
    }
    extract_parasitics -ext_model_file $::env(KIT_RC_RULES)
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
