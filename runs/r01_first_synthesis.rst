r01: first synthesis and the lane count
=======================================

Both levels were synthesized at 889 ps with the SS LVT and SLVT libraries,
registers kept under their RTL names, from commit 9cf74d5 (tile) and
38a2237 (top). The counts decide MACS_PER_TILE.

=============================== =========== ========= ============
design                          cells       flops     clock gates
=============================== =========== ========= ============
det_tile, two lanes             16,320      1,989     16
det_cmac, one lane alone        3,563       345       3
det_tile, one lane (estimate)   12,757      1,644
farsund_det, own logic          15,168      6,208     18
=============================== =========== ========= ============

Two lanes give 16,320 cells against the estimate of 25,000, and one lane
would give about 12,757, so MACS_PER_TILE stays at 2. The tile remains 35%
below the estimate. The top's own logic is 26% above its estimate of 12,000
and within the locked 24,000. The threshold mix at synthesis is 98.4% LVT
and 1.6% SLVT in the tile, and 99.7% LVT in the top.

The one-lane figure is the two-lane tile less one lane synthesized alone; no
one-lane tile was built, because the schedule and the tile's ports assume
two lanes.
