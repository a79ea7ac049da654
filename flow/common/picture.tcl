read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(DEF_IN)
save_image -resolution 0.05 $::env(PICTURE)
