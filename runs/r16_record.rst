r16: first release run of 1.1 and the top's record
===================================================

A fresh clone of commit 6ae1b7d, with ``build/`` pointing at an empty folder,
ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

Both levels were built to GDS and the tile signed off with the release bars.
The top passed every check but ``record``, which compares the figures with
``runs/signoff.csv``, and that still held release 1.0's:

::

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 4393.2, recorded as 4255.8 (within 85.1)
            fail setup_slack_ns: 0.031092, recorded as 0.003043 (within 0.0178)
            fail synth_cells: 15597, recorded as 15176 (within 304)
    SIGNOFF FAIL farsund_det (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top was then run again on the same build with ``--record``, which
rewrote its rows of ``runs/signoff.csv`` (committed as 94c3da9) and took 19
minutes:

::

    SIGNOFF PASS farsund_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=15597 cell_area_um2=4393.2 power_mw=140.55 period_ns=0.889
             setup_slack_ns=0.031092 hold_slack_ns=0.009906 ...

The tile's record passed unchanged, since revision 1.1 does not touch the
tile. The release itself is run r17 on the commit with the new record.

Figures of the layout
---------------------

The flow's final report of the top and ``make report-repeaters`` on this
build::

    worst setup slack at SS      29.1 ps
    worst hold slack             10.8 ps
    cells                       30762
    repeaters placed by the repairs   11817
    hold buffers                       6218
    clock buffers and inverters         288
    broadcast register outputs         2893, with 6386 repeaters behind them, driving 12015 loads

The ECO stage's trim at FF alone took two of the seven hold buffers behind
``sym_ready`` out (62.1 ps of hold there before, 37.4 ps after). The top's
core chains hold 384 to 396 flops and the ring chain 370.

Not run
-------

The own checks and the hand-off were not run on this build, since the run
stopped at the top's failed record. They ran in r17.
