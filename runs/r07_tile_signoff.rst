r07: sign-off of the tile
=========================

The whole sign-off of ``det_tile`` ran on the routed tile of commit f736386
(``signoff run signoff/det_tile.toml -j 6 --record``, 12 minutes) and gave
SIGNOFF PASS. The same run wrote the tile's row of ``runs/signoff.csv``. The
run before it, without ``--record``, failed only ``record``, for the missing
row. The verdict lines of the recorded run:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 11 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  lvs          7 of 7 items passed, 55 s
    PASS  parasitics   3 of 3 items passed, 72 s
    PASS  electrical   13 of 13 items passed, 72 s
    PASS  slack        30 of 30 items passed, 72 s
    PASS  corners      11 of 11 items passed, 72 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  routing      5 of 5 items passed, 112 s
    PASS  crossings    2 of 2 items passed, 124 s
    PASS  exceptions   3 of 3 items passed, 202 s
    PASS  clocks       10 of 10 items passed, 202 s
    PASS  constrained  19 of 19 items passed, 202 s
    PASS  sdc          20 of 20 items passed, 203 s
    PASS  equiv        5 of 5 items passed, 206 s
    PASS  coverage     5 of 5 items passed, 304 s
    PASS  power        3 of 3 items passed, 456 s
    PASS  bench        13 of 13 items passed, 500 s
    PASS  rtl          6 of 6 items passed, 521 s
    PASS  drc          3 of 3 items passed, 545 s
    PASS  ir           2 of 2 items passed, 568 s
    PASS  gatesim      20 of 20 items passed, 620 s
    PASS  mutants      2 of 2 items passed, 693 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS det_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The main figures:

=============================== ==================================
figure                          value
=============================== ==================================
setup slack at SS, func         +36.0 ps
hold slack at FF                +9.28 ps
clock latency at SS, skew       168 ps, 8.1 ps
port skew                       4.4 ps
cells (synthesis, placed)       16,320, 19,200
cell area, utilization          2,410.2 um2, 64.8%
SLVT share                      2.1%
wire length                     91.3 mm
power on the workload           0.92 mW
static IR drop                  0.16% (1.0 mV), limit 1%
router violations, DRC          0, 0 (16,369 markers in rules that stock
                                blocks also break are not judged)
=============================== ==================================

The DRC deck ran on 36 of the tile's 42 windows of 10 um, as the command
does for a die of more than 36 windows. The rtl check proved 5,167 of its
6,000 compare points and rests the other 833 on 20,000 random cycles. The
IR drop uses the tile's own workload power with ideal supplies at its M6
pins.
