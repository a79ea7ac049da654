r13: first release run
======================

The release run took a fresh clone of commit 2910c1b with ``build/``
pointing at an empty folder and ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff-check handoff-check-damaged handoff-compare THREADS=8

The first builds both levels to GDS, runs ``signoff run --release`` on
``det_tile`` and then on ``farsund_det``, and then the own checks. The
second builds the hand-off views, reads them alone, shows the reading check
failing on three damaged copies and sets its figures beside sign-off's. The
whole run took 33 minutes, 25 of them to the end of the own checks.

::

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS farsund_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` an open item fails a run, and there is none. ``record``
now compares the figures with ``runs/signoff.csv`` and passes at both levels
(17 and 18 items). The own checks and the hand-off gave::

    flat timing: PASS, worst setup 3.5 ps, worst hold 9.7 ps over func and shift at SS and FF
    scan shift: PASS, 96 chains, 6144 bits checked, 462 shifts
    four-state rtl: PASS, control outputs known in 439 core and 36 ring samples after reset, scan_out known after 520 shifts
    four-state netlist: PASS, control outputs known in 439 core and 36 ring samples after reset, scan_out known after 520 shifts
    clock report: PASS, utilization of both levels and 6 clock latencies at SS and FF
    vt share: PASS, largest SLVT share 5.87 % against at most 25 %
    ir drop: PASS, tile 0.16 %, top 1.91 %, together 2.07 % of 630 mV
    loop check: PASS, 64 subcarriers, 1536 iterate writes, 512 and 512 reads at iterations 2 and 3, 512 drain reads and 192 result cycles checked, no assertion fired, 24.000 cycles per vector
    slice distance: PASS, farthest register 1.242 um from its site, at most 2.0 um
    hand-off check: PASS, every file read, every constraint matched, every endpoint timed and every loaded net annotated
    missing_lib: failed as expected: hand-off check: FAIL, no build/handoff_work/damaged/missing_lib/det_tile/det_tile_ss.lib
    unmatched_port: failed as expected: FAIL farsund_det netlist func ss: 2 constraints match nothing: get_ports gram_ready_n; get_ports gram_ready_n
    bare_net: failed as expected: FAIL farsund_det netlist func ss: 1 drivers have no parasitics, output43339/Y
    hand-off comparison: PASS, largest difference 0.01 ps against 8.90 ps

The final DEF and GDS files of both levels are equal byte for byte to those
of r12, so every figure of r12 holds for the release. Since r12 the top's
final netlist leaves out the fill cells, which changes no layout file.

Reading the hand-off
--------------------

Worst slack in ps from the hand-off folders alone (``make handoff-check``),
over all paths and over the paths through the ports:

=========== ======= ===== ====== ======== ====== ========== =========
level       view    mode  corner setup    hold   port setup port hold
=========== ======= ===== ====== ======== ====== ========== =========
farsund_det netlist func  SS     3.04     28.07  3.04       29.88
farsund_det netlist shift SS     7514.83  28.07  7514.83    29.88
farsund_det netlist func  FF     123.30   10.87  123.30     14.73
farsund_det netlist shift FF     7713.22  10.87  7713.22    14.75
farsund_det model   func  SS     -1.38    29.68  -1.38      29.68
farsund_det model   shift SS     7518.07  29.68  7518.07    29.68
farsund_det model   func  FF     116.29   13.97  116.29     13.97
farsund_det model   shift FF     7719.32  13.97  7719.32    13.97
det_tile    netlist func  SS     35.96    24.25  228.84     24.25
det_tile    netlist shift SS     5695.44  24.25  5695.44    24.25
det_tile    netlist func  FF     360.77   9.28   360.77     13.43
det_tile    netlist shift FF     5827.37  9.28   5827.37    13.43
=========== ======= ===== ====== ======== ====== ========== =========

The netlists agree with sign-off within 0.01 ps. The top's own Liberty model
reads the ``sym_ready`` paths at SS 4.42 ps below its netlist and the port
hold at FF 0.76 ps below, both within 1% of the period. The models are
written on the layout flow's own extraction, which has about 5% more wire
capacitance at the top than sign-off's, so they lean to the safe side.
Written on sign-off's parasitics in a trial on the same layout, the model read
``sym_ready`` 5.9 ps better than the netlist, so the flow's extraction was
kept for the models.

Not run
-------

The TT views were not read by the hand-off check. The hand-off's SDC files
still hold Tcl (``set``, ``for``) and were read only by OpenSTA. Crosstalk is
not analysed, as in r12.

The release then moved to commit 786bb46, whose testbench has one more run,
and run r14 repeated this one there.
