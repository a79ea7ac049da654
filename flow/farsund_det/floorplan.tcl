source flow/common/load.tcl
set platform $::env(KIT_PLATFORM_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(STAGE_DIR)
set report [open [file join $out_dir floorplan.rpt] w]

# sizes from the views
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
lassign [master_size det_tile] tile_width tile_height
lassign [master_size fakeram7_64x256] gram_width gram_height
lassign [master_size fakeregfile_128x64] iterate_width iterate_height

# die width
# Tile columns start on whole steps of 0.432 um, the least common multiple of the site (0.054) and the M5 pitch
# (0.048), so that every tile's south pins fall on M5 tracks. The tile is no whole number of steps wide, so the
# column pitch is the largest whole number of steps within a tile and 12 um, and the channels take the rest.
# With channels of whole steps only every fourth column had its pins on tracks, and the router found no way into
# the others.
set step 0.432
set margin [expr {floor(12.0 / $step) * $step}]
set column_pitch [expr {floor(($tile_width + 12.0) / $step) * $step}]
set channel [expr {$column_pitch - $tile_width}]
set die_width [expr {2 * $margin + 8 * $tile_width + 7 * $channel}]

# die height
# The spine holds the Gram macros and eight rows above and below them, which cover the keep-outs along the
# tiles and around the macros. The buses along the spine, about 1,100 wires where a Gram macro stands, cross the
# macro on M6 alone, which holds about 500 of them with the router's reserve, and horizontal wires have no way
# over the tiles. So the spine has room rows above and below the macros, whose M2, M4 and M6 tracks carry the
# rest at about three quarters of their capacity. The spine then grows by rows until the north row's pins fall
# on M4 tracks (0.048 um) with the south row mirrored below it.
set row_height 0.27
set track 0.048
set edge [expr {4 * $row_height}]
set room_rows 36
set spine_rows [expr {int(ceil(($gram_height + (16 + 2 * $room_rows) * $row_height) / $row_height))}]
proc off_track {value} { expr {abs($value / $::track - round($value / $::track)) > 0.01} }
while {[off_track [expr {$edge + $tile_height + $spine_rows * $row_height}]]} { incr spine_rows }
set spine [expr {$spine_rows * $row_height}]
set spine_bottom [expr {$edge + $tile_height}]
set spine_top [expr {$spine_bottom + $spine}]
set die_height [expr {$spine_top + $tile_height + $edge}]

puts $report "tile [format %.3f $tile_width] x [format %.3f $tile_height] um, Gram macro [format %.3f $gram_width] x [format %.3f $gram_height] um"
puts $report "die width  = 2 x [format %.3f $margin] (edge channels) + 8 x [format %.3f $tile_width] (tiles) + 7 x [format %.3f $channel] (channels) = [format %.3f $die_width] um"
puts $report "die height = 2 x [format %.3f $edge] (edges) + 2 x [format %.3f $tile_height] (tiles) + $spine_rows rows (spine, [format %.3f $spine]) = [format %.3f $die_height] um"

# outline
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# rows
# Rows are kept only in the spine, so the channels between tiles stay free for the operand and result buses.
# Four rows along each tile edge stay empty too: they keep the tiles' control pins reachable, and their rails
# would get no vias to the grid so close to the tiles' obstructions.
set halo_x 1.512
set halo_y 1.08
set rows_bottom [expr {$spine_bottom + $halo_y}]
set rows_top [expr {$spine_top - $halo_y}]
foreach row [$block getRows] {
    set bottom [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
    if {$bottom < $rows_bottom - 0.001 || $bottom > $rows_top - $row_height + 0.001} { odb::dbRow_destroy $row }
}
puts $report "rows: [llength [$block getRows]], in the spine only, from [format %.3f $rows_bottom] to [format %.3f $rows_top] um"

# tiles
set tiles [get_cells -filter "ref_name == det_tile" *]
if {[llength $tiles] != 16} { error "[llength $tiles] tiles, not 16" }
foreach name [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]] {
    if {![regexp {^u_tile_(\d+)$} $name -> k]} { error "tile $name has no index" }
    set column [expr {2 * ($k / 4) + ($k % 2)}]
    set x [expr {$margin + $column * $column_pitch}]
    if {$k % 4 < 2} {
        place_macro -macro_name $name -location [list $x $spine_top] -orientation R0 -exact
        set row north
    } else {
        place_macro -macro_name $name -location [list $x $edge] -orientation MX -exact
        set row south
    }
    puts $report [format "%-10s column %d %-5s at %8.3f %8.3f" $name $column $row $x [expr {$row eq "north" ? $spine_top : $edge}]]
}

# gram macros
# The macros of a pair face each other's pin edge across a strip that holds the bank select and output registers.
# Over a thousand pins face the strip, and their wires leave it along its length, so it is 50 steps wide: at 30
# (12.96 um) the global route overflowed in every strip.
set strip [expr {50 * $step}]

# A macro's signal pins are short M4 stubs on its pin edge, one on every M4 track in the iterate macros. The edge
# is put so that the stubs lie midway between two M5 tracks (0.012 um past each multiple of 0.048): an M5 track
# across the stubs drew the vias of neighbouring pins onto one track, and the router left 300 violations at each
# iterate macro placed so.
proc stub_length {master} {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        return [expr {[$box getDX] / double($::dbu)}]
    }
}
proc west_pin_edge {x length} {
    expr {round(($x + $length / 2 - 0.036) / $::track) * $::track + 0.036 - $length / 2}
}
proc east_pin_edge {x length} {
    expr {round(($x - $length / 2 - 0.036) / $::track) * $::track + 0.036 + $length / 2}
}
set gram_stub [stub_length fakeram7_64x256]
set iterate_stub [stub_length fakeregfile_128x64]
puts $report "macro pin stubs: Gram [format %.3f $gram_stub] um, iterate [format %.3f $iterate_stub] um, midway between M5 tracks"

set gram_y [expr {round(($spine_bottom + ($spine - $gram_height) / 2) / $track) * $track}]
set grams [get_cells -filter "ref_name == fakeram7_64x256" -hierarchical *]
if {[llength $grams] != 8} { error "[llength $grams] Gram macros, not 8" }
foreach name [lsort -dictionary [lmap macro $grams {get_full_name $macro}]] {
    if {![regexp {u_bank(\d)_macro(\d)\W} $name -> bank pair]} { error "Gram macro $name has no bank and index" }
    set centre [expr {$margin + (2 * $pair + 1) * $tile_width + 2 * $pair * $channel + $channel / 2}]
    if {$bank == 0} {
        set x [expr {[east_pin_edge [expr {$centre - $strip / 2}] $gram_stub] - $gram_width}]
        place_macro -macro_name $name -location [list $x $gram_y] -orientation MY -exact
    } else {
        set x [west_pin_edge [expr {$centre + $strip / 2}] $gram_stub]
        place_macro -macro_name $name -location [list $x $gram_y] -orientation R0 -exact
    }
    dict set gram_edges $pair $bank [list $x [expr {$x + $gram_width}]]
    puts $report [format "%-40s pair %d bank %d at %8.3f %8.3f" $name $pair $bank $x $gram_y]
}

# iterate macros
# The west copy lies between pairs 0 and 1 and the east copy between pairs 2 and 3, each macro
# at the east end of a third of the gap so that its pin edge faces the logic on its west.
set iterate_y [expr {round(($spine_bottom + ($spine - $iterate_height) / 2) / $track) * $track}]
set iterates [get_cells -filter "ref_name == fakeregfile_128x64" -hierarchical *]
if {[llength $iterates] != 6} { error "[llength $iterates] iterate macros, not 6" }
foreach name [lsort -dictionary [lmap macro $iterates {get_full_name $macro}]] {
    if {![regexp {u_(west|east)_(mf|a|b)\W} $name -> copy role]} { error "iterate macro $name has no copy and role" }
    set role [lsearch {mf a b} $role]
    set first [expr {$copy eq "west" ? 0 : 2}]
    set gap_left [lindex [dict get $gram_edges $first 1] 1]
    set gap_right [lindex [dict get $gram_edges [expr {$first + 1}] 0] 0]
    set third [expr {($gap_right - $gap_left) / 3}]
    set x [west_pin_edge [expr {$gap_left + ($role + 1) * $third - $iterate_width - $halo_x}] $iterate_stub]
    place_macro -macro_name $name -location [list $x $iterate_y] -orientation R0 -exact
    puts $report [format "%-40s %s copy at %8.3f %8.3f" $name $copy $x $iterate_y]
}

foreach inst [$block getInsts] {
    if {[$inst isBlock]} { $inst setPlacementStatus FIRM }
}

# rows and taps
# Rows keep 28 sites and 4 rows from every macro, so that the macros' pins stay reachable.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y
puts $report "keep-out around macros: $halo_x um across, $halo_y um along the rows; along the tiles' edges: $halo_y um"

# pins
# Ports are placed by the data flow: Gram and MF data enter west and results leave east, both within the
# spine, and the south ports come up the channels next to the tiles that they serve.
proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] { lappend names $port }
    }
    return $names
}
proc place_column {names layer x y pitch} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}
proc place_row {names layer x y pitch} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
set edge_pitch [expr {4 * $track}]
set west [port_bits {gram_valid gram_ready gram_last gram_addr* gram_data* mf_valid mf_ready mf_release mf_block* mf_tag* mf_beat* mf_data*}]
set y [expr {($spine_bottom + $spine_top) / 2 - $edge_pitch * [llength $west] / 2}]
place_column $west M4 0 $y $edge_pitch
set east [port_bits {sym_valid sym_ready sym_beat* sym_tag* sym_data*}]
set y [expr {($spine_bottom + $spine_top) / 2 - $edge_pitch * [llength $east] / 2}]
place_column $east M4 $die_width $y $edge_pitch

set channel_pitch [expr {3 * $track}]
proc channel_centre {index} { expr {$::margin + $index * $::column_pitch - $::channel / 2} }
for {set column 0} {$column < 8} {incr column} {
    set names {}
    foreach k [list [expr {4 * ($column / 2) + $column % 2}] [expr {4 * ($column / 2) + $column % 2 + 2}]] {
        for {set j 0} {$j < 5} {incr j} {
            lappend names [format {scan_in[%d]} [expr {5 * $k + $j}]] [format {scan_out[%d]} [expr {5 * $k + $j}]]
        }
    }
    dict set south $column $names
}
# The ring node, the sequencer and the clock roots share the middle of the spine, so the ring ports, scan_en, the
# clocks and the resets come up the middle channel, with the clocks and resets at its centre. With the ring ports
# beside the Gram strip of pair 1 the ring node's 700 registers were placed in that strip, and the global route
# overflowed there.
set middle [dict get $south 4]
set half [expr {[llength $middle] / 2}]
dict set south 4 [concat [lrange $middle 0 [expr {$half - 1}]] [port_bits {ring_strobe_in ring_data_in*}] \
    {core_clk core_rst_n ring_clk ring_rst_n} [port_bits {ring_strobe_out ring_data_out* scan_en}] \
    [lrange $middle $half end]]
set own {}
for {set chain 80} {$chain < 96} {incr chain} { lappend own [format {scan_in[%d]} $chain] [format {scan_out[%d]} $chain] }
dict lappend south 5 {*}$own
dict for {column names} $south {
    set x [expr {[channel_centre $column] - $channel_pitch * [llength $names] / 2}]
    place_row $names M5 $x 0 $channel_pitch
}
puts $report "ports: gram_* and mf_* west, sym_* east, both centred on the spine; scan_*, ring_*, clocks and resets south in the channels, the last two in the middle one"

close $report
write_db [file join $out_dir $::env(TOP).odb]
write_def [file join $out_dir $::env(TOP).def]
