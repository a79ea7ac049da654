foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
source [file join $::env(KIT_PLATFORM_DIR) setRC.tcl]

# wires as placement predicts them, for timing before extraction
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    error "no parasitics written to $::env(SPEF)"
}
puts "estimated parasitics of [[ord::get_db_block] getName] written to $::env(SPEF)"
