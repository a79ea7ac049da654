r25: sign-off of the 1.3 layouts, with the record
=================================================

The layouts of trial 16 of run r24, the flow of commit 655362d, stood in the
working tree's ``build/`` and the run was::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It took 26 minutes::

    SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS farsund_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not compared in a run that writes it; the figures went to
``runs/signoff.csv``. Every own check passed::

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

Hold buffers by class (``make report-hold-buffers`` on the final databases):

============ ===== ===== ===== ====== ====== ====== ======
level        SI    D     SRAM  port   other  total  1.2
============ ===== ===== ===== ====== ====== ====== ======
det_tile     7     115   0     0      0      122    644
farsund_det  65    1,936 9     29     259    2,298  5,391
============ ===== ===== ===== ====== ====== ====== ======

That is 122 x 16 + 2,298 = 4,250 on the block, against 15,695. The top's
data-input buffers by driver: input ports 764, SRAM read data 617, logic 441,
tile outputs 86, registers 28. Its buffers before register inputs, data and
scan inputs together, by unit: broadcast 805, Gram store 525, MF input 355,
iterate store 221, sequencer 66, ring node 20, symbol port 9. The tile's 115
data-input buffers all follow its input ports, mostly ``row_data``.

The symbol port, read in OpenROAD sessions on sign-off's parasitics with the
functional constraints, and by the flat check:

=========================== ============== ======== ============
reading                     layout session sign-off flat check
=========================== ============== ======== ============
hold from ``sym_ready``     9.4 ps         24.0 ps  over 9.2 ps
hold into the outputs       57.4 ps        50.5 ps  over 9.2 ps
setup from ``sym_ready``                   +39.1 ps +30.2 ps
setup into the outputs                     +89.8 ps over 30.2 ps
=========================== ============== ======== ============

The trim took 50 hold buffers off the port, 2 of the 8 behind ``sym_ready``.
The path from ``sym_ready`` is the top's worst setup path and the flat
check's. The flat figures marked "over" are those of paths that are not the
flat check's worst; its report lists only the worst paths.

The port registers' clock spread, sign-off's clock check against its bound
of 44.45 ps: 18.3 ps at SS, 16.2 ps at TT and 16.9 ps at FF at the top, and
2.8, 2.9 and 2.6 ps in the tile. The chains' last flops lie within -18.6 to
+12.8 ps of the top's register mean at SS and -13.0 to +10.5 ps at FF, and
within 0.7 ps in the tile (the clock tree stage's chain report).

The hand-off of this build, with ``make handoff handoff-check
handoff-check-damaged handoff-compare THREADS=8`` at commit 55ab918 (the check
holding the top's models to 5.0 ps), gave::

    hand-off check: 1848 port checks of the top beyond 0.5 ps and within its 5.0 ps (listed in build/handoff_work/check/model_allowed.txt)
    hand-off check: PASS, every file read, every constraint matched, every endpoint timed, every loaded net annotated, every view met
    optimistic_model: failed as expected: beyond: farsund_det func ff hold at sym_valid reads 18.62 ps better than the netlist, 1 ports beyond 5.00 ps
    damaged hand-off: PASS, the check failed on each of the five damaged copies
    hand-off comparison: PASS, largest difference 0.00 ps against 8.90 ps

Before the top's allowance was added, the same check failed on 8 model
checks of the top: the largest port reads 4.69 ps better in the model (hold
from ``scan_in[95]`` at SS) and 2.42 ps (setup from ``mf_beat[1]``). The
tile's models read no port more than 0.25 ps better. The integration notes
give the table.

Not run here: TT in the own checks and in the hand-off check.
