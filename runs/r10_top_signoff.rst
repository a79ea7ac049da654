r10: first whole sign-off of the top level
==========================================

The whole sign-off of ``farsund_det`` ran on the routed top of r08 with the
grid of r09 and the signed-off tile of r07, at commit e3b53fd. It failed two
checks, drc and record, and passed every other:

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    N/A   frozen
    PASS  placement    4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  sdc          21 of 21 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    N/A   rebuilt
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    N/A   faults
    ERROR record       0 of 1 items passed

The drc failure is a single rule:

::

    rule/V6.S.1-2-3: 88896 of 'Min. spacing between V6 : 45nm' at (497.54, 85.32) in farsund_det, ...

The markers lie in the spine, on the core grid's stacked vias from the M2
rails up to the M7 straps. That connection has the grid tool's default cut
pitch, which puts the V6 cuts 34 nm apart against the rule's 45 nm; the
connections from the tiles and SRAMs to M7 already carry a cut pitch of
0.34 by 0.08 um and show no marker. The cure is the same cut pitch on the
core grid's M2-to-M7 connection; it changes the grid, so the top must be
placed and routed again from the grid stage, and it was not run in this
pass. record fails because ``runs/signoff.csv`` has no row for the top,
which a run that passes will write.

=============================== ==========================================
figure                          value
=============================== ==========================================
setup slack, worst of modes     +2.1 ps at SS
hold slack, worst of modes      +9.9 ps at FF
core_clk latency, skew          456 ps mean, 53.6 ps
port register spread            22.0 ps
power on the workload           140.5 mW, of which the SRAMs about 129 mW
static IR drop                  1.82% (11.5 mV), limit 2%
cells (synthesis, placed)       15,176, 30,245 in the spine
cells of all levels             276,198
cell area                       4,314.7 um2
die                             571.428 x 212.760 um
wire length                     985.8 mm
router violations               0
DRC                             88,896 markers of V6.S.1-2-3
=============================== ==========================================

The SRAM macros have typical views only and carry a 10% derate, and their
power is the Liberty's plus the specification's 5 mW and 2 mW, so the
timing and drop figures that rest on them are estimates.
