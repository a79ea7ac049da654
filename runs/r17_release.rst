r17: release 1.1
================

The release run took a fresh clone of commit 94c3da9 with ``build/``
pointing at an empty folder and ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff-check handoff-check-damaged handoff-compare THREADS=8

It took 44 minutes. Commit 94c3da9 holds the sign-off record that run r16
renewed for the top, and no flow file changed since r16, whose final DEF
files of both levels are equal to r17's byte for byte.

::

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS farsund_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels (17 and 18 items), and with ``--release`` an
open item fails a run, and there is none. The own checks and the hand-off
gave::

    symbol port bench: PASS, 3 runs
    flat timing: PASS, worst setup 24.6 ps, worst hold 9.7 ps over func and shift at SS and FF
    scan shift: PASS, 96 chains, 6144 bits checked, 462 shifts
    four-state rtl: PASS, control outputs known in 439 core and 36 ring samples after reset, scan_out known after 520 shifts
    four-state netlist: PASS, control outputs known in 439 core and 36 ring samples after reset, scan_out known after 520 shifts
    clock report: PASS, utilization of both levels and 6 clock latencies at SS and FF
    vt share: PASS, largest SLVT share 3.99 % against at most 25 %
    ir drop: PASS, tile 0.16 %, top 1.91 %, together 2.07 % of 630 mV
    loop check: PASS, 64 subcarriers, 1536 iterate writes, 512 and 512 reads at iterations 2 and 3, 512 drain reads and 192 result cycles checked, no assertion fired, 24.000 cycles per vector
    slice distance: PASS, farthest register 1.242 um from its site, at most 2.0 um
    hand-off check: PASS, every file read, every constraint matched, every endpoint timed, every loaded net annotated and every view met
    late_model: failed as expected: hand-off check: FAIL, negative slack in farsund_det model func ss,farsund_det netlist func ss
    damaged hand-off: PASS, the check failed on each of the four damaged copies
    hand-off comparison: PASS, largest difference 0.01 ps against 8.90 ps

Against release 1.0
-------------------

========================================== ================================ ================================
figure                                     1.0 (r14)                        1.1 (r17)
========================================== ================================ ================================
setup at SS, sign-off                      tile +36.0, top +3.0 ps          tile +36.0, top +31.1 ps
worst setup path of the top                ``sym_ready`` to the symbol      Gram write bus to
                                           load enables                     ``u_bank1_macro3``
hold at FF, sign-off                       tile +9.28, top +10.9 ps         tile +9.28, top +9.9 ps
flat timing (own check)                    +3.5 ps setup, +9.7 ps hold      +24.6 ps setup, +9.7 ps hold
top's ports, hand-off netlist reading      +3.04 SS setup, +14.7 FF hold    +52.0 SS setup, +15.9 FF hold
top's timing model at SS (setup)           -1.38 ps                         +43.9 ps
``sym_ready`` window, flow's timer, one    +18.4 SS setup, +14.7 FF hold;   +52.7 SS setup, +37.4 FF hold;
corner a session (report-port-window)      81 registers, 356 cells before   1 register, 6 cells before it,
                                           them, 253 of them hold buffers   5 of them hold buffers
symbol outputs, same reading               +34.9 SS setup, +32.5 FF hold    +21.5 SS setup, +3.4 FF hold
repeaters of the repairs                   11,339                           11,817
hold buffers                               5,214                            6,218
clock buffers and inverters                318                              288
repeaters behind the broadcast outputs     6,106 (2,893 outputs)            6,386 (2,893 outputs)
crosstalk repair's buffers at the top      none (off)                       none (off, r15)
top's own cells, synthesis and routed      15,176 and 28,895                15,597 and 30,762
top's flops                                6,216                            6,298
power on the workload at SS                140.4 mW                         140.6 mW
of it the SRAMs                            114.4 mW (62.4 + 52)             114.4 mW (62.4 + 52)
of it the tiles                            14.7 mW (16 x 0.917)             14.7 mW (16 x 0.917)
of it the top's own logic                  11.3 mW                          11.5 mW
static drop (own check)                    top 1.91%, tile 0.16%, 2.07%     top 1.91%, tile 0.16%, 2.07%
scan chains                                top 370 to 390, tile 397 to 398  top 370 to 396, tile 397 to 398
largest SLVT share                         5.87% (top)                      3.99% (top)
========================================== ================================ ================================

The 1.0 column of the flow's ``sym_ready`` reading is from that script run on
r14's final layout, which did not exist at the time of r14. The flow's timer
counts the port budgets from other reference registers than sign-off (at FF
``u_bcast.gram_word[514]`` here, against sign-off's ``u_seq.used[1]``), so its
port figures differ from sign-off's. Sign-off's worst hold at the top,
+9.9 ps, is on a port register of the sequencer, and the flow's +3.4 ps on
the symbol outputs is not seen there. The hand-off's netlist reading, which
equals sign-off's, gives every port path of the top +52.0 ps of setup at SS
and +15.9 ps of hold at FF.

The top's timing model reads +43.9 ps at SS over its port paths, against the
netlist's +52.0, since the model is written on the flow's extraction. The
hold buffers went up by about 1,000 against 1.0, with the same repair
settings, in a layout placed anew from the 1.1 netlist. The drop stayed at
1.91% of the top's 2% share.

Not run
-------

TT views in the hand-off check, the crosstalk repair (off, r15), any
crosstalk analysis, and the hand-off SDC in a timer other than OpenSTA.
The symbol port's testbench ran as an own check and in CI, and is not part
of sign-off's bench, since an extra bench does not count at a release.
