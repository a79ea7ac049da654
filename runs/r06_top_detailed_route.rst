r06: detailed route of the top level
====================================

The first detailed routes of the top, after the global route of r05, failed
twice on the pins of blocks and macros.

Tile pins off the M5 tracks
---------------------------

::

    [ERROR DRT-0073] No access point for u_tile_5/tile_index[1] (det_tile). 204 pins have none
      (det_tile/core_clk FS: 6, det_tile/core_clk N: 6, ...)

The tile's clock, reset, strap and scan pins are M5 stubs on its spine edge.
The columns stood 69.876 um apart, which is no whole number of M5 pitches,
so only every fourth column had these pins on tracks. The column pitch is now
the largest whole number of 0.432 um steps within a tile and 12 um
(69.984 um), and the channels take the rest (11.772 um). The die is then
571.428 um wide.

Iterate macro pins
------------------

::

    666 violations: Metal Spacing M4 368, Short M4 156, Lef58EolKeepOut M4 102, ...
    all at x = 161.78 to 161.88 and 441.72 to 441.82 um (u_west_b and u_east_b)

An iterate macro has an M4 stub of 24 nm on every M4 track of its pin edge.
The two macros at fault had that edge on a multiple of 0.048 um, so an M5
track ran across every stub and the router put the vias of neighbouring
pins onto it. Putting every macro's pin edge on such a multiple made it
worse (2,193 violations, at all six iterate macros). Every macro now has
its stubs midway between two M5 tracks.

======================================== ==============
placement of the macros' pin edges       violations
======================================== ==============
as it fell (two of six on the grid)      666
all on a multiple of 0.048 um            2,193
all stubs midway between M5 tracks       0
======================================== ==============

The route then took 108 s on 8 threads with no violation and no antenna
finding. The ECO stage after it repaired hold on extracted wires (249 cells
changed) and routed again with no violation.
