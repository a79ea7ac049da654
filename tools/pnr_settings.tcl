# laypnr's crosstalk repair (-noise_cures) buffers every net into or over a hardened block and every reset net to
# sharpen its edges. At the top it took 18,000 to 26,000 buffers in five trials at global route (as it stands,
# with layers and spacing for long nets, with M7 kept off the tiles, with the Gram buses on M6-M7, and from global
# route on without the SRAM inputs), and setup stood at -16 to -266 ps there, so it is off at the top. The tile
# has no block and keeps it on.
set_signoff_parts -noise_cures 0

# laypnr's setup repair ends by sizing every cell for slack and area, paths that met included (RSZ-9969). At the
# top's tree and global route that took up to 2,300 buffers off short paths and sized others down, and the hold
# repair after it then added 2,400 hold buffers at global route. The top's setup repairs after the tree keep to
# the failing paths.
set ::setup_repair_options {-few_cells}
