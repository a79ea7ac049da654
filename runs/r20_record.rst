r20: first sign-off of the 1.2 layouts, with the record
=======================================================

On commit 03fea92 (the 227 ps limit, the tile's outputs at 15 fF, ``scan_en``
freed for the repairs and the write registers midway), both levels were built
from synthesis in the working tree's ``build/`` and the run was::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It took 27 minutes::

    SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS farsund_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not compared in a run that writes it. The tile's figures of
this run are those in ``runs/signoff.csv`` (commit 03c064f): setup +38.9 ps,
hold +9.84 ps, 16,309 cells at synthesis, 2,373.9 um2 of cells, 0.954 mW.
The tile's workload end time in the record moved from 14,682.7 to 14,669.4
ns, the figure the top has had since the 1.1 RTL; the tile's row had last
been written before it.

Every own check passed, but the flat check missed the revision's targets::

    flat timing: PASS, worst setup 14.4 ps, worst hold 3.5 ps over func and shift at SS and FF

Both worst paths were on the symbol port: ``u_sym_out.ready_seen`` to
``sym_data[13]`` (setup at SS) and ``sym_ready`` to ``u_sym_out.ready_seen``
(hold at FF). Read in three frames on this layout:

============================= ============= ============ ===================
path                          flow, FF or   flat check   sign-off, and an
                              SS alone                   OpenROAD session on
                                                         its FF parasitics
============================= ============= ============ ===================
into the symbol outputs, hold +8.7          +40.9        +63.7
into the symbol outputs,      +14.1         +14.4        +64.2 or more
setup
from ``sym_ready``, hold      +28.8         +3.5         +8.5
============================= ============= ============ ===================

The layout tool times an output's minimum delay from a register that
reaches the clock about 50 ps after sign-off's reference (``u_bcast.bcast_wc[0]``
at 298.6 ps at FF, where the flat check's reference arrives at 266.4 ps), so
the routed repairs, at a hold margin of 8 ps, put three hold buffers behind
each output multiplexer. They cost about 80 ps at SS on the path from
``ready_seen`` through the multiplexers' select. From ``sym_ready`` the
trim at FF alone stopped at 28 ps in the flow's reading, which the flat
check read 25 ps lower. The top's layout of this run was replaced by run
r21's, whose trim keeps 41 ps from ``sym_ready`` and -12 ps into the outputs
in the flow's reading.
