r28: release 1.4
================

The release run took a fresh clone of commit 6b3ce61 with ``build/`` as an
empty folder and ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff handoff-check handoff-check-damaged handoff-compare THREADS=8
    signoff lock

It took 54 minutes. Commit 6b3ce61 holds the sign-off record that run r27
wrote, and the run's final DEF and GDS files of both levels are equal to
r27's byte for byte.

::

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS farsund_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels, and with ``--release`` an open item fails
a run; there is none, and ``tb/pending`` does not exist. The own checks and
the hand-off gave::

    symbol port bench: PASS, 3 runs
    flat timing: PASS, worst setup 30.2 ps, worst hold 9.5 ps over func and shift at SS and FF
    scan shift: PASS, 96 chains, 6144 bits checked, 462 shifts
    four-state rtl: PASS, control outputs known in 400 core and 33 ring samples after reset, scan_out known after 520 shifts
    four-state netlist: PASS, control outputs known in 400 core and 33 ring samples after reset, scan_out known after 520 shifts
    clock report: PASS, utilization of both levels and 6 clock latencies at SS and FF
    vt share: PASS, largest SLVT share 7.05 % against at most 25 %
    ir drop: PASS, tile 0.19 %, top 1.90 %, together 2.10 % of 630 mV
    loop check: PASS, 64 subcarriers, 1536 iterate writes, 512 and 512 reads at iterations 2 and 3, 512 drain reads and 192 result cycles checked, no assertion fired, 24.000 cycles per vector
    slice distance: PASS, farthest register 1.134 um from its site, at most 2.0 um
    hand-off check: 1802 port checks of the top beyond 0.5 ps and within its 5.0 ps (listed in build/handoff_work/check/model_allowed.txt)
    hand-off check: PASS, every file read, every constraint matched, every endpoint timed, every loaded net annotated, every view met
    optimistic_model: failed as expected: beyond: farsund_det func ff hold at sym_valid reads 18.00 ps better than the netlist, 1 ports beyond 5.00 ps
    damaged hand-off: PASS, the check failed on each of the five damaged copies
    hand-off comparison: PASS, largest difference 0.01 ps against 8.90 ps
    LOCK PASS

Sign-off's mutants count the design's bench alone at a release. The top
keeps seven survivors, 28 of 30 overall and 15 of 20 in control logic: the
six argued in the verification page and the ring node's clear not limited to
the node in reset, which the ring block reset bench, an extra bench, catches
outside a release run. The ring block reset bench was not run by this
release run.

The figures and the comparison with 1.3 are those of r27
(``runs/r27_record.rst``), whose layouts this run rebuilt. The top's timing
models still read ports up to 4.43 ps better than its netlist, held by the
check to 5.0 ps, and a reset of both pins with ``core_rst_n`` low for more
than one ring cycle still sets the ring outputs low; both stand in the
README's open items.

Not run: TT in the own checks and the hand-off check, crosstalk analysis,
the hand-off SDC in a timer other than OpenSTA, and a rebuild of releases
1.3 to 1.0 in this run.
