source flow/common/load.tcl
source flow/common/scan_cells.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

# flops to scan twins
# each flop is replaced by its twin under the same name, with its nets on D, CLK and QN and the scan enable on
# SE. SI stays open until the chains are stitched by location. The router's own scan insertion crashes on ASAP7,
# so the swap is made on the database.
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}.plain"
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect

# every flop scanned
# macros and hardened blocks keep their own registers and are left out.
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend left [$inst getName]
    }
}
set report [open [file join $out_dir scan.rpt] w]
puts $report "flops swapped for scan twins: $swapped"
puts $report "sequential cells left without scan: [llength $left]"
close $report
if {[llength $left]} {
    error "no scan twin for [lrange $left 0 9]"
}

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
