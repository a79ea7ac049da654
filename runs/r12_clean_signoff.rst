r12: both levels from a clean checkout
=======================================

``make signoff`` ran on a fresh clone of commit c5d31b1 with ``build/``
pointing at an empty folder. It built both levels from RTL to GDS with their
ECO rounds in 5 minutes and then stopped, because it had been started with
``SIGNOFF_FLAGS="--release --record"`` and sign-off refuses the two together.
Started again on the same clone as ``make signoff SIGNOFF_FLAGS=--record
THREADS=8``, it rebuilt nothing, ran the whole sign-off of ``det_tile``
(9 minutes) and of ``farsund_det`` (16 minutes, of which DRC took most), and
then ``make -k checks`` (3 minutes). Both levels passed:

::

    SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS farsund_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. It wrote the
same figures that r07 and r11 had written, so ``runs/signoff.csv`` did not
change. The own checks all passed:

::

    flat timing: PASS, worst setup 3.5 ps, worst hold 9.7 ps over func and shift at SS and FF
    scan shift: PASS, 96 chains, 6144 bits checked, 462 shifts
    four-state rtl: PASS, control outputs known in 439 core and 36 ring samples after reset, scan_out known after 520 shifts
    four-state netlist: PASS, control outputs known in 439 core and 36 ring samples after reset, scan_out known after 520 shifts
    clock report: PASS, utilization of both levels and 6 clock latencies at SS and FF
    vt share: PASS, largest SLVT share 5.87 % against at most 25 %
    ir drop: PASS, tile 0.16 %, top 1.91 %, together 2.07 % of 630 mV
    loop check: PASS, 64 subcarriers, 1536 iterate writes, 512 and 512 reads at iterations 2 and 3, 512 drain reads and 192 result cycles checked, no assertion fired, 24.000 cycles per vector
    slice distance: PASS, farthest register 1.242 um from its site, at most 2.0 um

The scan shift check needed one fix before this run. At the top, a repair
had put a ``CKINVDCx20`` behind the last flop of chain 82, and the chain
tracer knew only ``INV`` and ``BUF`` cells, so it would have stopped there.
It now follows clock inverters too (commit c5d31b1).

Repeatability
-------------

A build of commit 101d867 in another folder, made 25 minutes earlier on the
same 8 threads, gave final DEF files equal byte for byte to this run's at
both levels, and the two pictures in ``doc/images`` came out equal too. The
figures therefore repeat from committed files:

=============================== =============== =============== ===============
figure                          r07 / r11       r12             change
=============================== =============== =============== ===============
tile setup at SS                +35.96 ps       +35.96 ps       none
tile hold at FF                 +9.28 ps        +9.28 ps        none
top setup at SS                 +3.04 ps        +3.04 ps        none
top hold at FF                  +10.87 ps       +10.87 ps       none
top power on the workload       140.43 mW       140.43 mW       none
static drop, top and tile       1.91%, 0.16%    1.91%, 0.16%    none
top cells in the spine          28,895          28,895          none
flat timing, setup and hold     +5.5, +7.6 ps   +3.5, +9.7 ps   r10 layout
=============================== =============== =============== ===============

The flat figures of the earlier column come from the layout of r10, which
had wider M7 straps and a different ECO; r11's layout was not checked flat.

The top's setup margin
----------------------

The worst 20 setup paths of the core clock at the top all run from the
``sym_ready`` input to the load enables of the symbol output registers. The
flow's final report (``build/farsund_det/final/worst_paths.rpt``) reads them
at +15.8 to +20.8 ps, and sign-off at +3.0 to +5.1 ps, because sign-off's
port budgets count from a register chosen at SS alone, 20 ps later than the
one chosen in the flow's session with both corners. The worst path at
sign-off::

    0.4629  u_gram_store.u_port.entry[1][133]$_DFFE_PP_/CLK   (the port's reference register)
    1.0409  input external delay (578 ps)
    1.1158  _20572_/Y (INVx13_ASAP7_75t_SL)       fanout 33
    1.1739  _20729_/Y (AO32x1_ASAP7_75t_L)
    1.2513  hold58781/Y (BUFx6f_ASAP7_75t_L)      after hold55221, hold55222, hold55223
    1.2544  data required time, at u_sym_out.sym_data[62]$_DFFE_PP_ clocked at 0.4092
    0.0030  slack (MET)

The budget leaves 311 ps inside the block for this path. The port's
reference register sits on the west tap and the symbol registers on the
east tap, so the two clock paths share only the root buffer, and the 5%
derate on the rest of them costs about 35 ps at SS and 22 ps at FF. At FF
the symbol registers are clocked about 46 ps after the reference, so each
path holds three or four hold buffers, 60 to 77 ps at SS. The enable tree
itself is an input buffer and three cells (90 ps at SS), and the load
multiplexer adds 41 ps.

Each lever named for this margin was read against these paths:

* Hold buffers. In a session with FF alone, which picks the reference as
  sign-off does, the paths have 15.5 ps of hold slack, less than one buffer
  (8.5 ps) above the flow's 8 ps margin, so none can be taken out.
* Clock placement of the symbol registers. Moving them later on the tree
  gains setup at SS but costs hold at FF in about the same ratio as the hold
  buffers trade them, so the window does not grow. This was reasoned from
  the path figures above and not tried in a layout.
* Broadcast and write buses. The worst path from the broadcast registers
  reads +119.7 ps and the worst into the iterate macros +216.3 ps in the
  flow's view, so their placement, buffering and layers do not set the
  margin.

No flow-only change with a clear gain was found, so the layout stays as it
is. What would widen the window is in the RTL, which is frozen: a register
on ``sym_ready`` at the pin, at the cost of one more entry in the symbol
skid buffer.

Repeaters
---------

``make report-repeaters`` counts the buffers and inverters of the routed
top (``scripts/repeaters.tcl``). On the r12 layout::

    repeaters placed by the repairs   11339
    hold buffers                       5214
    clock buffers and inverters         318
    broadcast register outputs         2893, with 6106 repeaters behind them, driving 12184 loads

More than half of the repairs' repeaters drive the broadcast, whose register
sets stand in the spine and reach tiles of both rows. A register copy for
each row of tiles in the broadcast pipeline would halve each net's reach and
remove most of those repeaters. It is an RTL change, so it waits for the
next revision.

Not run
-------

``signoff run --release`` was not part of this run, because sign-off
refuses ``--record`` and ``--release`` together. Crosstalk is not analysed:
the router's crosstalk repair is off at the top (r05), and sign-off has no
crosstalk delay or noise analysis.
