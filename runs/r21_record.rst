r21: the top's record for 1.2, the own checks and the hand-off
==============================================================

On commit 0d36f14 (r20's flow with the ECO's trim on both sides of the
symbol port), the top was built again from its ECO stage in the working
tree's ``build/`` (the tile is r20's), and the runs were::

    signoff run signoff/farsund_det.toml --record
    make -k checks THREADS=8
    make handoff-check handoff-check-damaged handoff-compare THREADS=4

The sign-off took 20 minutes::

    SIGNOFF PASS farsund_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and wrote the top's figures to ``runs/signoff.csv`` (commit 03c064f):
setup +64.2 ps, hold +10.4 ps, 15,504 cells at synthesis, 4,638.9 um2 of
cells, 141.24 mW. Every own check passed::

    symbol port bench: PASS, 3 runs
    flat timing: PASS, worst setup 30.5 ps, worst hold 10.4 ps over func and shift at SS and FF
    scan shift: PASS, 96 chains, 6144 bits checked, 462 shifts
    four-state rtl: PASS, control outputs known in 439 core and 36 ring samples after reset, scan_out known after 520 shifts
    four-state netlist: PASS, control outputs known in 439 core and 36 ring samples after reset, scan_out known after 520 shifts
    clock report: PASS, utilization of both levels and 6 clock latencies at SS and FF
    vt share: PASS, largest SLVT share 3.75 % against at most 25 %
    ir drop: PASS, tile 0.20 %, top 1.90 %, together 2.10 % of 630 mV
    loop check: PASS, 64 subcarriers, 1536 iterate writes, 512 and 512 reads at iterations 2 and 3, 512 drain reads and 192 result cycles checked, no assertion fired, 24.000 cycles per vector
    slice distance: PASS, farthest register 1.134 um from its site, at most 2.0 um

The flat check's worst paths are now inside the tile (setup
``u_recur.z_real[12]`` to ``u_recur.wa_z_real_high[19]``, hold
``in_x2[6]`` to ``in_x2[8]``). The hand-off check passed, its four damaged
copies failed as they should, and the comparison passed with a largest
difference of 0.01 ps. The first comparison of this run failed because it
ran while the sign-off above was rewriting its report; run again once the
report was written, it passed.

The ECO's trim in this run::

    corners: FF, the symbol port
    routed      hold from sym_ready    67.3 ps, 5 hold buffers; into the outputs     8.6 ps, 226 hold buffers
    trimmed     hold from sym_ready    42.6 ps, 3 hold buffers; into the outputs    -2.1 ps, 143 hold buffers (165 removed, 0 router violations)

The hold buffers counted on the outputs are those on each output's worst
path, so a buffer shared by two paths counts twice.
