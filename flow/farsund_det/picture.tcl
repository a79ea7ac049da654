read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_IN)

# The standard cells are drawn only above about 0.27 um a pixel, which makes a picture over 200 kB, so the
# spine shows their density in its place.
gui::show "
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Misc/Scale bar} visible true
    gui::set_display_controls {Heat Maps/Placement Density} visible true
    save_image -resolution 0.4 $::env(PICTURE)
" false
