foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source [file join $::env(KIT_PLATFORM_DIR) setRC.tcl]
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# M8 and M9 carry the extraction rules' resistance, which the platform leaves out
set tech [[ord::get_db] getTech]
if {[$tech findLayer M9] ne "NULL"} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# power without a workload: the default activity, the macros at the specification's figures
set_power_activity -input -activity 0.1
set block [ord::get_db_block]
foreach {master watts} $::env(MACRO_POWER) {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set_pdnsim_inst_power -inst [$inst getName] -power $watts
        }
    }
}
with_output_to_variable power { report_power -digits 6 }
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> total]} {
    error "unparsed power report:\n$power"
}
puts [format "IR %s power %.6f W" [$block getName] $total]

foreach net {VDD VSS} {
    with_output_to_variable drop { analyze_power_grid -net $net }
    if {![regexp {Percentage drop\s*:\s*(\S+)\s*%} $drop -> percent]} {
        error "unparsed drop report of $net:\n$drop"
    }
    puts [format "IR %s %s %.4f %%" [$block getName] $net $percent]
}
