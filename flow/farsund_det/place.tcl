source flow/common/load.tcl
set out_dir $::env(STAGE_DIR)

# settings of the layout tool, kept with the tools
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The weakest cells and the hold buffers are kept out of repairs, which else string thousands of them along
# the broadcast buses that cross the spine.
set_dont_use {*xp*_ASAP7_* *x1p*_ASAP7_* HB*}

# port buffers
# Every port meets a buffer first. buffer_ports passes over inputs under case analysis, such as scan_en, so a
# port that still meets other cells gets its buffer by hand, and so does one whose buffer a repair took out. The
# clocks get theirs from the tree, and the supplies none.
proc data_ports {} {
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {core_clk ring_clk}} continue
        if {[[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} continue
        lappend ports $port
    }
    return $ports
}
proc buffer_bare_ports {cell} {
    foreach port [data_ports] {
        set name [get_full_name $port]
        set net [get_nets -of_objects $port]
        set side [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
        set masters [lmap pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
            get_property [get_cells -of_objects $pin] ref_name
        }]
        if {[llength $masters] && [lsearch -not -regexp $masters {^BUF}] < 0} continue
        regsub -all {\W} $name _ base
        if {$side eq "input"} {
            insert_buffer -buffer_cell $cell -net $net -buffer_name ${base}_port -net_name ${base}_port
        } else {
            insert_buffer -buffer_cell $cell -load_pins $port -buffer_name ${base}_port \
                -net_name ${base}_port
        }
    }
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
buffer_bare_ports BUFx4_ASAP7_75t_L
global_connect

# electrical repair, with buffer trees on the reset, scan_en and sym_ready
# Both modes hold scan_en constant, and the repair passes over a constant net, so scan_en is freed for each repair
# of this level: its tree then meets the transition limit too, which sign-off checks in both modes.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup repair at SS on placement wires
repair_timing -setup -setup_margin 0

# detailed placement
detailed_placement
improve_placement

# port buffers kept
# The setup repair takes out a port's buffer where that gains time, so such a port gets a strong one back. The
# scan and ring inputs, whose pins lie far from their loads, then have their buffers beside the pins. From here on the buffers at the ports stay as this stage sized and
# placed them, since a cell under dont_touch is moved by no later step.
buffer_bare_ports BUFx12f_ASAP7_75t_L
source flow/common/pin_cells.tcl
foreach port [get_ports {scan_in[*] ring_strobe_in ring_data_in[*]}] { move_to_pin [get_full_name $port] }
detailed_placement
foreach port [data_ports] {
    set side [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    set pins [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == $side"]
    set_dont_touch [get_cells -of_objects $pins]
}
global_connect

# The moves of detailed placement leave a few slews just over their limit, so the repair runs once more.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
source flow/common/reports.tcl

# static drop
# The grid is fed over its M9 pins, and the tiles' views carry no power, so the figure covers the spine's
# cells and the SRAMs alone. M8 and M9 need the extraction rules' resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set summary [open [file join $out_dir summary.rpt] a]
foreach net {VDD VSS} {
    set voltages [file join $out_dir $net.csv]
    with_output_to_variable drop { analyze_power_grid -net $net -corner ss -voltage_file $voltages }
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $drop -> percent]} { error "no drop reported for $net" }
    puts $summary [format "static drop on %-3s        %8.2f %% (tiles without power)" $net $percent]
}
close $summary

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
write_verilog [file join $out_dir $::env(TOP).v]
