r05: global route of the top level
==================================

The first global route of the top, after the clock tree of r04, stopped on
overflow. Over the tiles only M7 is free, and M7 runs north and south, so
every wire along the spine stays within the spine. Three changes took the
route from failing to clean, and a fourth took the repairs after it from
22,508 added buffers to 5.

Overflow
--------

With the floorplan of r03 (spine of 196 rows, Gram strips of 12.96 um)::

    [WARNING GRT-1285] 2122 nets must cross the edge of the area from (183.5, 0.0)
      to (393.9, 193.3) um, but at these settings the router counts 1364 tracks across it
    Overflow: 185536 tracks on 142065 gcell edges, 65332 edges short of tracks

About 1,100 signal nets cross any upright cut through the spine (the Gram
write word of 256 bits, both iterate write buses, the MF data, the
broadcast of x(i-1), y and x(i-2), the weights and the tile returns). Where
a Gram macro stands they can cross on M6 alone, which holds about 500 of
them after the router's reserve. The spine now keeps 36 free rows above and
below the macros (72.36 um in all, 268 rows).

With that, the overflow sat in the strip of Gram pair 1, where the placer
had put the ring node's 700 registers next to the bank select, because the
ring ports came up the channel below. The ring ports and scan_en now come
up the middle channel with the clocks and resets. The Gram strips were also
widened from 30 to 50 steps (21.6 um), since over a thousand pins face each.

=============================== =========== ============ ==========
change                          overflow    M2 and M4    M6 usage
                                (tracks)    usage
=============================== =========== ============ ==========
r03 floorplan                   185,536     36%, 40%     64%
spine of 268 rows, strip of 50  26,218      38%, 42%     50%
ring ports in the middle        15,154      30%, 36%     44%
router reserve 0.3 and 0.2      502         24% in all   24% in all
=============================== =========== ============ ==========

The last row lowers the global router's reserve from 0.5 on M2 and 0.3 above
to 0.3 and 0.2. Detailed routing then closed with no violation (r06).

Repairs on the global routes
----------------------------

The router's own repair sharpens edges on nets into or over hardened
blocks against coupling from neighbours, which no limit of the
specification asks for::

    [INFO RSZ-9972] Found 15963 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 22508 buffers in 18159 nets.

That doubled the cells and left setup at -68 ps. With that cure turned off
in the router's own settings (kept with the tools), the same repair added 5
buffers:

========================== ================ ================
figure after global route  cure on          cure off
========================== ================ ================
cells                      56,640           35,133
worst setup at SS          -68.0 ps         +1.0 ps
setup TNS at SS            -406.6 ps        0
worst hold at FF           +3.9 ps          +5.0 ps
========================== ================ ================

The setting comes from the tools' folder through ``PNR_SETTINGS``. Without
it the flow still runs, but with the first column's figures.
