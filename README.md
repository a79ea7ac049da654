# Farsund-DET

Farsund-DET is a massive-MIMO uplink detector for a 64-antenna, 16-layer
radio unit. For each subcarrier it solves the regularized Gram system
A x = y with three Chebyshev-accelerated Jacobi iterations and delivers one
detected 16-layer vector every 24 cycles at 1.125 GHz (46.9 M vectors per
second). It is built on ASAP7 as sixteen identical hardened tiles
(`det_tile`, one per layer) under a top level (`farsund_det`) with eight
64x256 Gram SRAMs, six 128x64 iterate register files, the broadcast
pipeline, the sequencer and a register-ring node.

![routed top level](doc/images/farsund_det_routed.png)

The routed top level of release 1.4 (run r27): two rows of eight tiles
(green) either side of the spine, with the Gram SRAMs (blue) in pairs under
the tiles that read them and the iterate register files (orange) between the
pairs. The supply is left out and the signal wiring dimmed. Drawn by
`make doc/images/farsund_det_routed.png`.

## Releases

| release | commit | run | what it is |
|---|---|---|---|
| 1.4 | 6b3ce61 | r28 (`runs/r28_release.rst`) | the core's ports closed from the edge at which a core reset takes effect; a ring reset sends no byte downstream; both levels extracted through one procedure that sets the cut resistances |
| 1.3 | 6ea12b6 | r26 (`runs/r26_release.rst`) | hold buffers taken off at their causes: chains in clock-tree order, a clock schedule for the SRAMs, the input port registers and the clock gates, tile input budgets from what the top delivers, buffers at the clock pins; hand-off models for each mode checked port by port |
| 1.2 | 13dbcae | r22 (`runs/r22_release.rst`) | every pin held to 227 ps of transition, the top of the SRAMs' tables; write registers midway between their SRAMs; tile outputs timed at 15 fF |
| 1.1 | 94c3da9 | r17 (`runs/r17_release.rst`) | `sym_ready` registered at its pin, symbol outputs through a multiplexer with a registered select, hold buffers behind `sym_ready` trimmed at FF |
| 1.0 | 786bb46 | r14 (`runs/r14_release.rst`) | first release |

Release 1.4 is commit 6b3ce61. Run r28 took it from a clean checkout,
signed both levels off with the release bars, passed every own check, wrote
the hand-off, which its check read and compared, and passed the lock, in 54
minutes (`runs/r28_release.rst`):

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS farsund_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its final DEF and GDS files equal those of run r27, which signed off the
same layouts and recorded them (`runs/r27_record.rst`), and the figures
below are r27's. Commits after 6b3ce61 change run records and the README
only.
Revision 1.4 is a new run of both levels from the mended RTL, not an ECO on
the 1.3 databases, so no ECO script or patch belongs to it.

Releases 1.3, 1.2, 1.1 and 1.0 stay buildable from their commits with the
installed tools, whose versions (`tools/README.rst`) have not changed since.
This revision built the 1.3 layouts once more from 6800822 to compare its
stages (the top's global route and ECO) and rebuilt no other release. Chip
integration receives the folders that `make handoff` writes to
`build/handoff/farsund_det` and `build/handoff/det_tile`, described with the
rest of what the integrator needs in `doc/integration.rst`.

### What changed from 1.3

- A core reset put the logic in reset at the third edge after the pin fell,
  but `gram_ready`, `mf_ready` and `sym_valid` left registers that took
  their reset one edge later, so a transfer could be taken at the fourth
  edge with the logic in reset. Those registers now also clear on the second
  synchronizer stage, and the three outputs are low from the third edge.
  The end of a reset is unchanged.
- A ring reset set `ring_strobe_out` and `ring_data_out` to 0, and a strobe
  that was high fell, which the next node took as a byte of 0x00 that could
  complete a cut write frame further down. The node's outputs now change
  only when it forwards a byte, so a ring reset leaves them as they were at
  the third ring edge after the pin fell, alone or with a core reset shorter
  than one ring cycle, and the rule that the ring be idle around a ring
  reset is gone. To give them a value at power-up, a reset of the whole block (the
  node in reset with `core_rst_n` also low for two ring cycles on end, as at
  start-up) sets them low. At power-up both pins are now low together for at
  least four ring cycles.
- Both levels now extract through one procedure that sets the cut layers'
  resistances, as sign-off does. The tile's SPEF already carried them, since
  every layout session sets them in the database, so its SPEF, views and
  layout are unchanged byte for byte.
- The top's ECO routes again the nets that its incremental route leaves with
  violations (30 at the register files' M4 pins on this layout; one round
  cleared them).
- The interface and integration notes close eleven places where a reader
  had to guess or where the text said something that the design does not do
  (the ring's forwarding delay, the two-table wait, withdrawn beats,
  `gram_last` on a discarded beat, the core clock's range, a bound on the
  time to a new table, strobe levels and changes around a ring reset,
  resets at power-up, and the unused bits of STATUS and CONTROL).

| figure | 1.3 (r25) | 1.4 (r27) |
|---|---|---|
| setup at SS, sign-off | tile +37.4, top +39.1 ps | tile +37.4, top +56.0 ps |
| hold at FF, sign-off | tile +10.2, top +8.37 ps | tile +10.2, top +10.2 ps |
| flat timing (own check) | +30.2 ps setup, +9.2 ps hold | +30.2 ps setup, +9.5 ps hold |
| hold buffers, tile and top | 122, 2,298 (65 SI, 1,936 D, 9 SRAM, 29 port, 259 other) | 122, 2,397 (77 SI, 2,190 D, 27 SRAM, 0 port, 103 other) |
| cells changed by the top's ECO | 987 | 1,734 |
| top's cells, synthesis and routed | 15,626 and 30,061 | 15,601 and 29,939 |
| top's cell area | 4,384.0 um2 | 4,766.4 um2 |
| repeaters, clock buffers (top) | 15,038, 345 | 14,708, 382 |
| top's global route | 393 tracks over, 2.6% of the die over fill | 220 tracks over, 2.1% of the die over fill |
| port registers' clock spread (sign-off) | 18.3 ps at SS | 21.6 ps |
| power on the workload at SS | 141.4 mW (own logic 11.8) | 141.7 mW (own logic 12.2) |
| mutants caught, all and control (top) | 28 of 30, 16 of 20 | 28 of 30, 15 of 20 |

The top's ECO changed more cells because the hold repair at global route,
which works on the tree stage's wire estimate, left the reads from the
register files about 55 ps short of what the routed layout needed at SS;
the ECO then repaired 204 endpoints on extracted wires (open items).

## Targets and results

Every figure below comes from run r27 on the 1.4 layouts. Figures are
sign-off's unless marked as an own check.

| target | specification | result |
|---|---|---|
| core clock, tile, SS | 889 ps | +37.4 ps setup slack, routed |
| core clock, top, SS | 889 ps | +56.0 ps setup slack, routed |
| hold at FF | not negative (revision 1.3: +5 ps) | +10.2 ps tile, +10.2 ps top |
| flat timing of both levels (own check) | not negative (revision 1.3: +20 ps setup, +5 ps hold) | +30.2 ps setup, +9.5 ps hold |
| hold buffers (revision 1.3) | at most 322 a tile, 2,695 at the top | 122 a tile, 2,397 at the top |
| transition at every pin | 227 ps, the SRAMs' tables | met at both levels in both modes and every corner; SRAM inputs at most 142.9 ps at SS |
| throughput | at most 24 cycles a vector | 24.000 (workload run) |
| no transfer while the logic is in reset | the core's ports low from the third edge after `core_rst_n` falls | met in every run of the bench, on the RTL and the netlists |
| each reset alone, in mid-traffic, and together | a ring reset sends no byte, alone or with a core reset shorter than one ring cycle | met in the bench's `ring_reset`, `resets` and `fetch_guard` runs |
| tile cells | about 25,000 | 16,309 at synthesis, 17,765 routed |
| top's own cells | about 12,000 (at most 24,000) | 15,601 at synthesis, 29,939 routed |
| tile outline | 1:1 to 1:1.4 at 58% | 58.212 x 69.120 um, 1:1.19 |
| die | two rows of eight tiles, channels at most 12 um | 571.428 x 212.760 um, 11.772 um channels |
| SLVT share (own check) | at most 25% of cells | 4.00% tile, 7.05% top |
| scan chains (own check) | at most 500 flops, one clock | 397 and 398 a tile; at the top 15 of 396, one of 384 and the ring chain of 374, each ending within 7.6 ps of the registers' mean at SS; shift through all 96 passes |
| port registers' clock spread | within 44.45 ps of their mean | 21.6 ps |
| slice registers (own check) | within 2 um of their sites | 1,979 of 1,979, farthest 1.134 um |
| static IR drop | 3% a rail: top 2%, tile 1% | 1.90% top, 0.19% tile, 2.10% together (own check) |
| power on the workload | none given | 141.7 mW at SS: SRAMs 114.4 mW (Liberty 62.4 mW and the allowance of 52 mW), tiles 16 x 0.949 mW, the top's own logic 12.2 mW |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 99.7%, 98.6%, 28 of 30, 15 of 20 |
| DRC, tile and top | no class beyond a stock block's | both clean in the judged rules |

All timing, power and drop figures rest on SRAM views that are typical
only, timed with a 10% derate, so they are estimates.

## Status

Both levels are signed off and released as 1.4 (r28). The outlines above
are held as goals in both levels' limits. Every target is met.

Closed: the specification and interface, the reference model and its
vectors, the RTL of both levels with the reset mends of revision 1.4, the
testbench (eleven runs, held fixed) and the project's extra benches (the
symbol port's three runs and the ring node's reset of the whole block), the
constraints by mode, both levels through routing, GDS and the whole
sign-off, the project's own checks, the report of hold buffers by class
(`make report-hold-buffers`), and the hand-off views with the check that
reads them and compares each model with its netlist (`make handoff
handoff-check`, described in `doc/integration.rst`). `tb/pending` does not
exist: nothing fails.

Open items and known weaknesses:

- A reset of both pins in which `core_rst_n` is low for more than one ring
  cycle while the ring node is in reset can set both ring outputs low, and a
  strobe that was high then falls, which a next node that is not in reset
  takes as a byte of 0x00. Only that case gives the outputs a value at
  power-up: a design that kept them through every later reset of both pins
  could not also define them from an unknown start in four-state
  simulation, since such a reset can look to the node exactly as the
  power-up does. The integration notes therefore ask that such a reset
  cover the whole ring. The bench's resets of both pins use the core's
  minimum length and keep the outputs.
- The top's timing models read its ports better than its netlist by up to
  4.43 ps (hold from `ring_data_in[4]` at SS; setup 2.81 ps at `sym_ready`), where the aim is the 0.5 ps of table interpolation that
  the tile's models meet. The top's pins stand on die edges without rows,
  so the first cell behind its clock, scan and ring pins stands 71 um away,
  and a model lumps that pin net. The hand-off check holds the top to 5.0
  ps and lists every port beyond 0.5 ps; the top's reset pins, bounded by a
  maximum delay that no model carries, are left out of the comparison.
- The hold repair at global route works on the tree stage's wire estimate,
  which on the 1.4 top put the register files' clocks about 35 ps later and
  the registers that read them about 20 ps earlier at SS than the routed
  layout, so the reads from the register files were repaired only on
  extracted wires, by the ECO, which changed 1,734 cells. Its incremental
  route left 30 violations at the register files' pins, which one more
  route of those nets cleared.
- The top's global route leaves 2.1% of the die above what the router
  estimates detailed routing can fill, and 220 tracks over its adjusted
  capacity, all within free tracks; detailed routing finishes with no
  violation. The log check holds the top to 3.0% and the tile to none.
- The layout session counts the symbol port's budgets from another register
  than sign-off and the flat check, and the trim's keeps (5.5 and 19 ps)
  rest on offsets measured on the 1.3 layout. On the 1.4 layout the session
  reads hold from `sym_ready` at 7.4 ps after the trim; sign-off's worst hold
  at FF over all paths is +10.2 ps and the flat check's +9.5 ps.
- Power did not fall: 141.7 mW against 141.4 mW for 1.3, the top's own logic
  12.2 mW against 11.8 mW with the ECO's hold buffers.
- The SRAM clocks are scheduled by whole nets of the trunk and a buffer
  size, so the register files come 78.6 to 101.4 ps ahead of their taps at
  the tree stage for 100 ps asked.
- The router's crosstalk repair is off at the top. It treats every net into
  or over a hardened block, about 16,700 nets, and in five trials at global
  route it added 18,000 to 26,000 buffers and left setup at -16 to -266 ps,
  the worst on the Gram write bus to the easternmost SRAMs (r15). Sign-off
  has no crosstalk delay or noise analysis, so crosstalk is not analysed,
  and the coupling capacitance counts only as load. The repair is on at the
  tile, which has no hardened block and gives it nothing to do.
- The clock of the east-edge port registers is the tap tree of 1.0. Two
  clocks of their own were tried and neither tracked the budgets' reference
  across corners (r15).
- The top places 14,708 repeaters, 7,705 of them behind the 2,893 broadcast
  register outputs (r27, `make report-repeaters`). Copies of the broadcast
  registers for each row of tiles were left out: from the floorplan they
  would save 8 to 16% of an operand net's wire, about 600 repeaters, for
  about 440 more flops on an ungated clock, and no measured figure was made.
- The SRAM figures are estimates, and the SRAMs are empty cells in the GDS.
- Seven surviving mutants of the top's design bench: six are argued
  unobservable in `doc/verification.rst`, and the seventh (the ring node's
  reset of the whole block not limited to the node in reset) is killed by
  the ring node's extra bench, which like the symbol port's counts in
  coverage and mutants only outside a release run.
- The project's own equivalence proof of the tile pairs registers freely,
  and sign-off's RTL check of the tile proves the next states of 1,156 of
  its 1,989 registers and rests the other 833 on 64 random runs of 20,000
  cycles (r12).
- The rule that a weight fetch waits for the older table's vectors cannot
  be seen at the ports at 889 ps, so the testbench's `table_wait` run tests
  it with `core_clk` slowed to 19.7 ns. The bench does not check the
  interface's bound on the time from a commit to the fetched table.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the reference model, the review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench, cell and SRAM models for simulation |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors generated by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage and level, and the make rules |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the synthesis script, the make include and the notes on the tools that run each step |

## Tools

The project needs the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), Verilator, OpenROAD with its timer `sta`,
KLayout, ImageMagick and Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` with their
versions and the steps they run.

## Use

    make ci          # the test command: what continuous integration runs
    make det_tile    # the tile to GDS, its views and its equivalence proof
    make farsund_det # the top level to GDS
    make signoff     # both levels to GDS, the whole sign-off, then the own checks
    make signoff SIGNOFF_FLAGS=--release   # the same with the release bars
    make handoff     # the views for chip integration, in build/handoff
    make handoff-check handoff-compare     # read them alone, and compare with sign-off
    make checks      # the project's own checks
    make report-hold-buffers              # hold buffers of both levels by class (HOLD_STAGE=cts, grt or final)
    make model       # regenerate the vectors in tests/cases
    make model-test  # the reference model's self-test

`build/` holds every result; it can be a link to a cache folder.
