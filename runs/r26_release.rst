r26: release 1.3
================

The release run took a fresh clone of commit 6ea12b6 with ``build/`` as an
empty folder and ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff handoff-check handoff-check-damaged handoff-compare THREADS=8
    signoff lock

It took 55 minutes. Commit 6ea12b6 holds the sign-off record that run
r25 wrote, and the run's final DEF and GDS files of both levels are equal to r25's
byte for byte.

::

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS farsund_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels, and with ``--release`` an open item fails
a run; there is none, and ``tb/pending`` does not exist. The own checks and
the hand-off gave::

    symbol port bench: PASS, 3 runs
    flat timing: PASS, worst setup 30.2 ps, worst hold 9.2 ps over func and shift at SS and FF
    scan shift: PASS, 96 chains, 6144 bits checked, 462 shifts
    four-state rtl: PASS, control outputs known in 439 core and 36 ring samples after reset, scan_out known after 520 shifts
    four-state netlist: PASS, control outputs known in 439 core and 36 ring samples after reset, scan_out known after 520 shifts
    clock report: PASS, utilization of both levels and 6 clock latencies at SS and FF
    vt share: PASS, largest SLVT share 4.00 % against at most 25 %
    ir drop: PASS, tile 0.19 %, top 1.90 %, together 2.10 % of 630 mV
    loop check: PASS, 64 subcarriers, 1536 iterate writes, 512 and 512 reads at iterations 2 and 3, 512 drain reads and 192 result cycles checked, no assertion fired, 24.000 cycles per vector
    slice distance: PASS, farthest register 1.134 um from its site, at most 2.0 um
    hand-off check: 1848 port checks of the top beyond 0.5 ps and within its 5.0 ps (listed in build/handoff_work/check/model_allowed.txt)
    hand-off check: PASS, every file read, every constraint matched, every endpoint timed, every loaded net annotated, every view met
    optimistic_model: failed as expected: beyond: farsund_det func ff hold at sym_valid reads 18.62 ps better than the netlist, 1 ports beyond 5.00 ps
    damaged hand-off: PASS, the check failed on each of the five damaged copies
    hand-off comparison: PASS, largest difference 0.00 ps against 8.90 ps
    LOCK PASS

The hand-off check holds the top's models to 5.0 ps, not to the 0.5 ps of
table interpolation that the revision aimed at and that the tile's models
meet (0.25 ps at most): the top's ports read up to 4.69 ps better in its
model than in its netlist (the integration notes give the table and the
cause). That target is missed and stated in the README.

Against release 1.2
-------------------

The 1.2 figures are r22's, and the hold buffer counts of 1.2 are r23's on
r22's databases. The 1.3 figures are this run's, whose layouts are r25's:
the counts come from ``make report-hold-buffers``, the symbol port's readings
from OpenROAD sessions on sign-off's parasitics, the repeaters from ``make
report-repeaters`` and the pin transitions from ``make
report-pin-transitions``, all on r25's build.

============================================ ================================ ================================
figure                                       1.2 (r22)                        1.3 (r26)
============================================ ================================ ================================
hold buffers in a tile                       644: 373 SI, 271 D               122: 7 SI, 115 D
hold buffers at the top                      5,391: 1,863 SI, 2,559 D, 725    2,298: 65 SI, 1,936 D, 9 SRAM,
                                             SRAM, 143 port, 101 other        29 port, 259 other
hold buffers on the block                    15,695                           4,250
the top's data-input buffers by driver       input ports 1,381, tiles 790,    input ports 764, SRAMs 617,
                                             logic 324, registers 64          logic 441, tiles 86,
                                                                              registers 28
setup at SS, sign-off                        tile +38.9, top +64.2 ps         tile +37.4, top +39.1 ps
hold at FF, sign-off                         tile +9.84, top +10.4 ps         tile +10.2, top +8.37 ps
flat timing (own check)                      +30.5 ps setup, +10.4 ps hold    +30.2 ps setup, +9.2 ps hold
the top's worst setup path                   ``sym_ready`` to                 the same, +39.1 ps, 6 hold
                                             ``ready_seen``, +64.2 ps, 3      buffers
                                             hold buffers
symbol port trim keeps (layout session)      41 ps from ``sym_ready``,        5.5 ps and 19 ps
                                             -12 ps into the outputs
hold from ``sym_ready``: session, sign-off   28.8, 8.5, 3.5 ps (r20)          9.4, 24.0 ps, above 9.2 ps flat
hold into the outputs: session, sign-off     8.7, 63.7, 40.9 ps (r20)         57.4, 50.5 ps, above 9.2 ps flat
port registers' spread, SS / TT / FF         34.3 ps at SS                    18.3 / 16.2 / 16.9 ps
chains                                       top 16 of 370 to 396, tile 5     the same lengths, in tree
                                             of 397 and 398, by location      order; last flops within
                                                                              -18.6 to +12.8 ps of the mean
                                                                              at SS; no lock-up latch
the top's clock, mean latency and skew at SS 418.7 ps, 74.4 ps                480.9 ps, 46.4 ps
the tile's clock                             161.0 ps, 7.4 ps                 167.5 ps, 7.2 ps
power on the workload at SS                  141.2 mW: SRAMs 114.4, tiles     141.4 mW: SRAMs 114.4, tiles
                                             16 x 0.954, own 11.6             16 x 0.949, own 11.8
the top's clock power                        3.16 mW                          3.50 mW
top's cells, synthesis and routed            15,504 and 33,917                15,626 and 30,061
tile's cells, synthesis and routed           16,309 and 18,551                16,309 and 17,765
cell area, top and tile                      4,638.9 and 2,373.9 um2          4,384.0 and 2,336.9 um2
repeaters, hold buffers, clock buffers (top) 15,762, 5,391, 337               15,038, 2,298, 345
the top's global route                       1,245 tracks over, 3.0% of the   393 tracks over, 2.6% of the
                                             die over fill                    die over fill
SRAM input pins at SS, worst                 212.6 ps                         171.5 ps
static drop, top (VDD, VSS) and tile         1.87, 1.90%; 0.20%               1.87, 1.90%; 0.19%
the top's models against the netlist         hold 1.67 ps better, shift       4.69 ps better at most (hold,
                                             setup 4.87 ps better (worst      ``scan_in[95]``), held to
                                             slacks, functional models only)  5.0 ps; the tile's 0.25 ps
============================================ ================================ ================================

Power did not fall with the hold buffers. The top's clock took 0.34 mW
more for the schedule's branches, delay buffers and the buffers at the pins,
and the combinational and switching figures moved by under 0.1 mW each; a
tile fell by 0.005 mW.

Not run: TT in the own checks and in the hand-off check, crosstalk analysis,
the hand-off SDC read by a timer other than OpenSTA.
