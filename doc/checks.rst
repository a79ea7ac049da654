Project checks
==============

Sign-off judges each level on its own. The checks on this page cover what it
does not measure: timing of the top with its sixteen tiles in one session, the
scan chains in simulation, unknown values after reset, and the specification's
targets for utilization, clock skew, threshold mix, static drop across the
levels, the recurrence loop bound and the slice placement. Each check prints
one line that starts with its name and PASS or FAIL, exits non-zero when it
fails, and also fails when it cannot run (a missing file, an unparsed report,
a crash or a time-out).

``make checks`` runs them all, and ``make -k checks`` goes on past a failed
one. They read the routed layout of a level (``build/LEVEL/final``) where it
exists and the placed one (``build/LEVEL/place``) otherwise. Parasitics come
from the routed layout's SPEF or from sign-off's extraction. Without them,
wires are estimated from placement and every figure that rests on them says
so. The inputs are make variables (``CHECK_TOP_NETLIST``, ``CHECK_TILE_SPEF``
and the like), and every script takes them as arguments, so a check can run on
any other layout. Each check runs on at most 4 threads.

Checks
------

The results below were taken on the routed tile (with its extracted SPEF) and
the placed top (with wires estimated from placement and ideal clocks).

============== ========================== ======================================== ========================================
check          command                    pass rule                                last result
============== ========================== ======================================== ========================================
flat timing    ``make check-flat-timing`` setup and hold slack not negative in     FAIL: setup +45.7 ps, hold -15.8 ps at
                                          ``func`` and ``shift`` at SS and FF,     FF (SRAM write data of the top, before
                                          every loaded net annotated               hold repair)
scan shift     ``make check-scan-shift``  every bit of a random pattern arrives at PASS: 96 chains of 370 to 398 flops,
                                          each of the 96 ``scan_out`` ports after  6,144 bits
                                          the chain's length, with the chain's
                                          inversion, and no output is known
                                          earlier
four-state     ``make check-four-state``  after both resets at their minimum       RTL PASS. Netlists FAIL: ``mf_ready``
                                          length from an unknown start,            unknown from 9.8 ns to the end of the
                                          ``gram_ready``, ``mf_ready``,            run
                                          ``sym_valid`` and the ring outputs are
                                          known, and ``scan_out`` is known after
                                          520 shifts
clock report   ``make check-clocks``      utilization and the latency of every     PASS: tile 63.3% of rows, ``core_clk``
                                          clock at SS and FF are reported for both 147.2 to 155.0 ps (skew 7.8 ps) at SS,
                                          levels                                   84.2 to 93.9 ps at FF. Top 18.8% of
                                                                                   rows, no clock tree yet
threshold mix  ``make check-vt``          SLVT at most 25% of the cells of each    PASS: tile 2.83%, top 5.74%, whole 3.10%
                                          level and of the whole
static drop    ``make check-ir``          tile at most 1%, top at most 2%,         FAIL: tile 1.09% (estimate), top 0.60%
                                          together at most 3% of 630 mV            (estimate), together 1.69%
loop bound     ``make check-loop``        the workload run passes with the loop    PASS: 64 subcarriers, 1,536 iterate
                                          assertions on, none fires, and each was  writes, no assertion fired
                                          exercised
slice distance ``make check-slice``       every slice register within 2 um of its  PASS: 1,979 registers, farthest 1.242 um
                                          site, in the flow's report and in the
                                          layout
============== ========================== ======================================== ========================================

Notes
-----

**Flat timing.** Both levels' netlists are read and the top is linked with
the tiles as hierarchy. The top's SPEF is read, then the tile's SPEF once for
each instance under its path. One corner is loaded in each session, with the
top's SDC of the mode. With extracted wires the clocks are propagated and the
port budgets count from the mean clock arrival of all registers, the tiles'
included. With estimated wires the clocks are ideal. Outputs left open carry
no parasitics and are not counted as unannotated. The ASAP7 kit has one set of
extraction rules, so one SPEF serves both corners.

**Scan shift.** The chains are traced through both netlists from each
``scan_in`` port to its ``scan_out`` port, through the tiles' chains, buffers
and inverters. Every scan flop inverts, because the kit's scan flops have only
QN, so a chain inverts where its flops and inverters add up to an odd number.
The trace fails on a chain that forks, loops, ends at another port or passes
through any other cell. The netlists run in the simulator with run-time copies
of the kit's cell models under the LVT and SLVT names. Verilator was not used
for netlists, because with these models a three-flop shift register passed its
input straight to its output.

**Four-state.** Both reset pins are low from time 0 until just after the
fourth rising edge of their own clock, and every input is held at a known
value. The netlist run fails because the core leaves reset about 25 ns before
the ring node enters it. The core's weight fetch then samples ``fetch_ack``
while it is still unknown, its state stays unknown, and so does
``mf_ready``. Held for 40 core cycles, the core reset still fails the same
way, since the ring reset needs four ring cycles and the acknowledge two more
core cycles to arrive. The RTL run passes only because an unknown condition
takes the else branch in RTL. A device could start the fetch from the
power-up state of the ring node and take its weights as a valid table before
the ring reset clears them.

**Static drop.** Sign-off's figure is taken where its report has one for the
level (``build/signoff/LEVEL/report.json``), as a share of the 630 mV supply
of its SS corner. Otherwise the layout tool's own analysis runs on the level
at the default activity of 0.1 and without a workload, with the SRAMs at the
specification's 5 mW and 2 mW and each tile at the tile's own estimate. Those
figures are estimates.

**Loop bound.** ``det_loop_check`` prints nothing of its own, so a counter is
bound into it for the run. It counts the cycles in which each assertion's
condition held and prints them when the run finishes. The bench's workload
run is built in Verilator with assertions on.

**Slice distance.** The flow's last slice report is read, and each register
is also measured again in the tile's DEF against the sites that the slice
placement wrote.
