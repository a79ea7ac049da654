# laypnr's crosstalk repair (-noise_cures) buffers every net into or over a hardened block and every reset net to
# sharpen its edges. At the top it took 18,000 to 26,000 buffers in five trials at global route (as it stands,
# with layers and spacing for long nets, with M7 kept off the tiles, with the Gram buses on M6-M7, and from global
# route on without the SRAM inputs), and setup stood at -16 to -266 ps there, so it is off at the top. The tile
# has no block and keeps it on.
set_signoff_parts -noise_cures 0
