# The technology LEF gives every cut 0 ohm. The layout sessions source the platform's wire values
# (flow/common/load.tcl), which also set the cut layers' resistances in the database, so every stage's database
# carries them; the procedure sets them again from the same values, as sign-off gives them, so that no extraction
# rests on the order of the sessions. Without them the extracted clock leaves read up to 16 ps faster at FF than
# sign-off's. The wires then go to the timer through a SPEF file, read for each corner, which keeps the coupling to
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
