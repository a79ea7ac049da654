source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)

# M8 and M9 have no resistance in the platform, which stops the grid analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and mesh
# Each net has an M7 strap every 2.7 um. The rails reach M7 only through single-cut via stacks of about 66 ohm,
# and at 5.4 um the spine's top rows dropped 2.2%. At 2.7 um the stacks share the current, and the straps take a
# fifth of M7, the only signal layer over the tiles. An iterate macro draws about 8 mW through the two or three M7
# straps of each net that cross it, so M8, which carries no signal, has a strap of each net every 5.4 um, and the
# current of such a macro runs at most 2.7 um along M7. With M8 every 10.8 um the drop at these macros was 3.3%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.675
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# The stock vias between M8 and M9 break the layout's wire rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# Their supply pins are M6 straps across the tile, met by the M7 straps above.
# The stock vias between M6 and M7 stand closer than the V6 spacing rule allows, so their cuts are spread.
define_pdn_grid -name tiles -macro -cells det_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# srams
# Their supply pins run on M4 across the macro, so M5 and M6 straps over each macro carry them up to M7.
define_pdn_grid -name srams -macro -cells {fakeram7_64x256 fakeregfile_128x64} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
# Spread cuts for the V6 spacing rule, as for the tiles.
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen -failed_via_report $out_dir/failed_vias.rpt

# checks
check_power_grid -net VDD -floorplanning -error_file $out_dir/VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $out_dir/VSS.rpt

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
