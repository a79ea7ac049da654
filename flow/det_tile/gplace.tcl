source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# global placement
# sizing waits for the repair after the slices, which keeps to each cell's threshold first. A density ten points
# over the utilization keeps each band's logic close to its rows.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.68 -random_seed 1

# scan chains
source flow/common/scan_stitch.tcl

# every endpoint constrained and every supply pin joined
check_setup -verbose
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName] has no supply on [[$iterm getMTerm] getName]"
        }
    }
}

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
write_verilog [file join $out_dir $::env(TOP).v]
