source flow/common/load.tcl
source flow/common/scan_cells.tcl
source flow/det_tile/bands.tcl
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area, each flop counted at the size of its scan twin
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu) / $dbu}]
    }
    set scan_area [expr {$scan_area + $area}]
}

# outline
# the core holds the scanned netlist at 58%. A height of 1.2 times the width gives the bands room for the logic
# between them and keeps eight tiles and their channels within the top's width.
set site_width 0.054
set row_height 0.27
set utilization 0.58
set aspect 1.2
set margin_sites 20
set margin_rows 4
set core_area [expr {$scan_area / $utilization}]
set rows [expr {2 * round(sqrt($core_area * $aspect) / $row_height / 2)}]
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin_x [expr {$margin_sites * $site_width}]
set margin_y [expr {$margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {$die_height / $die_width < 1.0 || $die_height / $die_width > 1.4} {
    error "outline $die_width x $die_height is outside an aspect of 1 to 1.4"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join $::env(KIT_PLATFORM_DIR) openRoad make_tracks.tcl]

set report [open [file join $out_dir outline.rpt] w]
puts $report [format "synthesized cell area      %8.1f um2" $cell_area]
puts $report [format "with scan twins            %8.1f um2" $scan_area]
puts $report [format "core at %2.0f%%                %8.1f um2" [expr {100 * $utilization}] $core_area]
puts $report [format "core                       %8.3f x %.3f um (%d sites, %d rows)" $core_width $core_height $sites $rows]
puts $report [format "die                        %8.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_height / $die_width}]]
puts $report [format "utilization at floorplan   %8.1f%%" [expr {100 * $cell_area / ($core_width * $core_height)}]]
puts $report [format "utilization after scan     %8.1f%%" [expr {100 * $scan_area / ($core_width * $core_height)}]]

# taps
# ASAP7 wants every cell within 30 um of a tap along each of its wells, and taps every 25 um in alternate rows
# keep every cell within about 13 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# bands
# each band gets its bit rows and a share of the spare rows in proportion to its registers, with the bit rows in
# the middle of its region, so that the logic of a band lies on both sides of its registers.
array set registers {}
foreach band $band_order { set registers($band) 0 }
set sliced 0
foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] eq ""} continue
    set target [slice_target [$inst getName]]
    if {![llength $target]} continue
    incr registers([lindex $target 0])
    incr sliced
}
set spare $rows
foreach band $band_order { set spare [expr {$spare - $band_bits($band)}] }
if {$spare < 0} {
    error "the bands need [expr {$rows - $spare}] rows and the core has $rows"
}
set first 0
set band_file [open [file join $out_dir bands.txt] w]
puts $report "\nband      registers  region rows   bit rows"
foreach band $band_order {
    set region [expr {$band_bits($band) + round(double($spare) * $registers($band) / $sliced)}]
    if {$band eq [lindex $band_order end]} { set region [expr {$rows - $first}] }
    set start [expr {$first + ($region - $band_bits($band)) / 2}]
    set band_start($band) $start
    puts $band_file "$band $start $band_bits($band)"
    puts $report [format "%-8s %10d  %3d to %3d   %3d to %3d" $band $registers($band) $first [expr {$first + $region - 1}] $start [expr {$start + $band_bits($band) - 1}]]
    set first [expr {$first + $region}]
}
close $band_file

# operand and result pins
# each bit goes to the free M4 track nearest the middle of its slice row, with at most five pins in a row
set track_pitch 0.048
set track_offset 0.012
set pins_per_row 5
proc edge_pins {ports edge} {
    global band_start margin_y row_height track_pitch track_offset pins_per_row die_width
    set wanted {}
    foreach port $ports {
        set name [get_full_name $port]
        if {![regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> bus - bit]} continue
        if {$bit eq ""} { set bit 0 }
        lassign [pin_target $bus $bit] band row
        if {$band eq ""} { error "pin $name has no slice row" }
        set y [expr {$margin_y + ($band_start($band) + $row + 0.5) * $row_height}]
        lappend wanted [list $name $y]
    }
    set used {}
    set placed {}
    foreach pin [lsort -real -index 1 $wanted] {
        lassign $pin name y
        set best ""
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
            set track [expr {round(($y - $track_offset) / $track_pitch) + $step}]
            set track_y [expr {$track_offset + $track * $track_pitch}]
            set row [expr {int(($track_y - $margin_y) / $row_height)}]
            if {[dict exists $used track $track]} continue
            if {[dict exists $used row $row] && [dict get $used row $row] >= $pins_per_row} continue
            if {$best eq "" || abs($track_y - $y) < abs($best_y - $y)} {
                set best $track
                set best_y $track_y
                set best_row $row
            }
        }
        if {$best eq ""} { error "no free track near the row of $name" }
        dict set used track $best 1
        dict incr used row $best_row
        set x [expr {$edge eq "west" ? 0.0 : $die_width}]
        place_pin -pin_name $name -layer M4 -location [list $x $best_y] -force_to_die_boundary
        lappend placed [list $name $best_y $best_row]
    }
    return $placed
}
set west [edge_pins [get_ports {row_data[*] bcast_*}] west]
set east [edge_pins [get_ports {res_data[*] res_valid}] east]
set crowded 0
foreach edge [list $west $east] {
    set counts {}
    foreach pin $edge { dict incr counts [lindex $pin 2] }
    foreach count [dict values $counts] { set crowded [expr {max($crowded, $count)}] }
}
puts $report "\npins: [llength $west] west, [llength $east] east, at most $crowded in one row"

# control and scan pins
# the control pins sit at the middle of the south edge, with the clock in the centre. Chain n runs up and down
# the n-th strip of the width, so its scan_in and scan_out pins sit at the foot of that strip.
set control [concat core_clk core_rst_n scan_en [lmap port [get_ports {tile_index[*]}] {get_full_name $port}]]
set spacing 0.48
set step 0
foreach name $control {
    set offset [expr {($step + 1) / 2 * ($step % 2 ? $spacing : -$spacing)}]
    place_pin -pin_name $name -layer M5 -location [list [expr {$die_width / 2 + $offset}] 0] -force_to_die_boundary
    incr step
}
set chains [llength [get_ports {scan_in[*]}]]
set strip [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set left [expr {$margin_x + $chain * $strip}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$left + 0.25 * $strip}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$left + 0.75 * $strip}] 0] -force_to_die_boundary
}
close $report

write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
