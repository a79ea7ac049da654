r18: release 1.0 rebuilt
========================

A fresh clone checked out at commit 786bb46 (release 1.0), with ``build/``
pointing at an empty folder, ran ``make signoff THREADS=8`` with the tools
installed when release 1.1 was made. It took 31 minutes::

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS farsund_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing: PASS, worst setup 3.5 ps, worst hold 9.7 ps over func and shift at SS and FF
    ir drop: PASS, tile 0.16 %, top 1.91 %, together 2.07 % of 630 mV

Every other own check passed as in r14, and the final DEF files of both
levels are equal byte for byte to r14's. The run used no ``--release``, and
the hand-off was not built.
