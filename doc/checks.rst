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

The results below are those of run r27, the ``make signoff`` of revision 1.4,
on its routed tile and top, with the parasitics that each level's flow
extracted and sign-off's figures for the drop.

============== ========================== ======================================== ========================================
check          command                    pass rule                                last result
============== ========================== ======================================== ========================================
flat timing    ``make check-flat-timing`` setup and hold slack not negative in     PASS: worst setup +30.2 ps, worst hold
                                          ``func`` and ``shift`` at SS and FF,     +9.5 ps over both modes at SS and FF
                                          every loaded net annotated
scan shift     ``make check-scan-shift``  every bit of a random pattern arrives at PASS: 96 chains of 374 to 398 flops,
                                          each of the 96 ``scan_out`` ports after  6,144 bits
                                          the chain's length, with the chain's
                                          inversion, and no output is known
                                          earlier
four-state     ``make check-four-state``  after the start-up's resets from an      PASS on the RTL and on the routed
                                          unknown start, ``gram_ready``,           netlists: control outputs known in 400
                                          ``mf_ready``, ``sym_valid`` and the      core and 33 ring samples, ``scan_out``
                                          ring outputs are known, and              known after 520 shifts
                                          ``scan_out`` is known after 520 shifts
clock report   ``make check-clocks``      utilization and the latency of every     PASS: both levels and 6 clock latencies
                                          clock at SS and FF are reported for both at SS and FF reported
                                          levels
threshold mix  ``make check-vt``          SLVT at most 25% of the cells of each    PASS: largest share 7.05%
                                          level and of the whole
static drop    ``make check-ir``          tile at most 1%, top at most 2%,         PASS: tile 0.19%, top 1.90%, together
                                          together at most 3% of 630 mV            2.10% (sign-off's figures)
loop bound     ``make check-loop``        the workload run passes with the loop    PASS: 64 subcarriers, 1,536 iterate
                                          assertions on, none fires, and each was  writes, no assertion fired, 24.000
                                          exercised                                cycles a vector
slice distance ``make check-slice``       every slice register within 2 um of its  PASS: 1,979 registers, farthest 1.134 um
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
through any other cell. Clock inverters (``CKINVDC``) count as inverters,
since the repairs at the top put one behind the last flop of chain 82. The netlists run in the simulator with run-time copies
of the kit's cell models under the LVT and SLVT names. Verilator was not used
for netlists, because with these models a three-flop shift register passed its
input straight to its output.

**Four-state.** Both reset pins are low together from time 0, as the
start-up asks: the ring pin until just after the fourth rising edge of
``ring_clk``, the core pin until the next core edge after that. Every input is
held at a known value. The core's outputs are sampled from the rise of its
pin, the ring outputs from the third ring edge after the ring pin rises, where
the node leaves reset: the node sets them low only in a reset of the whole
block, two ring cycles after it has seen both pins low, so they have no value
at the rise of the pin. The core holds its weight fetch off while the ring
reset pin is low and for 63 core cycles after it rises, so it never samples
the node's unknown acknowledge.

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
