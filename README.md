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

The routed top level of run r17: two rows of eight tiles (green) either side
of the spine, with the Gram SRAMs (blue) in pairs under the tiles that read
them and the iterate register files (orange) between the pairs. The supply
is left out and the signal wiring dimmed. Drawn by `make
doc/images/farsund_det_routed.png`.

## Releases

| release | commit | run | what it is |
|---|---|---|---|
| 1.1 | 94c3da9 | r17 (`runs/r17_release.rst`) | `sym_ready` registered at its pin, symbol outputs through a multiplexer with a registered select, hold buffers behind `sym_ready` trimmed at FF |
| 1.0 | 786bb46 | r14 (`runs/r14_release.rst`) | first release |

Run r17 took a clean checkout of commit 94c3da9 to GDS, signed both levels
off with the release bars, and passed every own check and the hand-off's
reading check:

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS farsund_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Commits after 94c3da9 change documents and run records only. A clean
checkout of 786bb46 still builds release 1.0 and signs it off with the same
tools, to the same layouts as r14 (run r18). Chip integration receives the
folders that `make handoff` writes to `build/handoff/farsund_det` and
`build/handoff/det_tile`, described with the rest of what the integrator
needs in `doc/integration.rst`.

### What changed from 1.0

In 1.0 the worst setup paths of the top ran from `sym_ready` through the load
enables of the 80 symbol output registers, at +3.0 ps. In 1.1 `sym_ready`
enters one register (`ready_seen`) beside its pin and steers nothing else.
The symbol outputs leave through a 2:1 multiplexer between the queue head
and the held beat, whose select is that register, and the output queue has a
fifth entry for the credit that now comes back a cycle later. The interface
and the integration notes say so for the symbol port. A new testbench
(`sym_port_tb`, three runs) toggles `sym_ready` every cycle and stalls on each
beat. The ECO stage trims the hold buffers behind `sym_ready` in a session
at FF alone, because the flow's sessions with both corners count the port
budgets from another register and left that path 45 ps above the hold target.
The hand-off check now also fails on a negative slack in any view; on the
1.0 hand-off it fails on the top model's -1.38 ps at SS.

Two planned steps were tried and not kept (run r15). A clock of their own for
the east-edge port registers, joined higher on the east tap, did not widen the
window on the 1.0 RTL and lost 14 ps on the outputs on the 1.1 RTL. The
router's crosstalk repair at the top missed setup by 16 to 266 ps at global
route in five trials, and stays off.

| figure | 1.0 (r14) | 1.1 (r17) |
|---|---|---|
| setup at SS, top | +3.0 ps (`sym_ready`) | +31.1 ps (Gram write bus) |
| hold at FF, top | +10.9 ps | +9.9 ps |
| flat timing (own check) | +3.5 ps setup, +9.7 ps hold | +24.6 ps setup, +9.7 ps hold |
| top's timing model in the hand-off, SS | -1.38 ps | +43.9 ps |
| top's cells, synthesis and routed | 15,176 and 28,895 | 15,597 and 30,762 |
| repeaters, hold buffers, clock buffers | 11,339, 5,214, 318 | 11,817, 6,218, 288 |
| power on the workload at SS | 140.4 mW | 140.6 mW |

`runs/r17_release.rst` has the whole comparison.

## Targets and results

Every figure below comes from run r17 on commit 94c3da9. Figures are
sign-off's unless marked as an own check.

| target | specification | result |
|---|---|---|
| core clock, tile, SS | 889 ps | +36.0 ps setup slack, routed |
| core clock, top, SS | 889 ps | +31.1 ps setup slack, routed |
| hold at FF | not negative | +9.28 ps tile, +9.9 ps top |
| flat timing of both levels (own check) | not negative | +24.6 ps setup, +9.7 ps hold |
| throughput | at most 24 cycles a vector | 24.000 (workload run) |
| tile cells | about 25,000 | 16,320 at synthesis, 19,200 routed |
| top's own cells | about 12,000 (at most 24,000) | 15,597 at synthesis, 30,762 routed |
| tile outline | 1:1 to 1:1.4 at 58% | 58.212 x 69.120 um, 1:1.19 |
| die | two rows of eight tiles, channels at most 12 um | 571.428 x 212.760 um, 11.772 um channels |
| SLVT share (own check) | at most 25% of cells | 2.1% tile, 4.0% top |
| scan chains (own check) | at most 500 flops, one clock | 4 x 398 and 397 a tile, 16 of 370 to 396 at the top; shift through all 96 passes |
| slice registers (own check) | within 2 um of their sites | 1,979 of 1,979, farthest 1.242 um |
| static IR drop | 3% a rail: top 2%, tile 1% | 1.91% top, 0.16% tile, 2.07% together (own check) |
| power on the workload | none given | 140.6 mW at SS: SRAMs 114.4 mW (Liberty 62.4 mW and the allowance of 52 mW), tiles 16 x 0.917 mW, the top's own logic 11.5 mW |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 99.7%, 98.6%, 28 of 30, 16 of 20 |
| DRC, tile and top | no class beyond a stock block's | both clean in the judged rules |

All timing, power and drop figures rest on SRAM views that are typical
only, timed with a 10% derate, so they are estimates.

## Status

Both levels are signed off and released as 1.1 (r17). The RTL is frozen
at revision 1.1, with the outlines above held as goals in both levels'
limits.

Closed: the specification and interface, the reference model and its
vectors, the RTL of both levels, the testbench (eleven runs, held fixed)
and the symbol port's testbench (three runs), the constraints by mode, both
levels through routing, GDS and the whole sign-off, the project's own
checks, and the hand-off views with the check that reads them (`make handoff
handoff-check`, described in `doc/integration.rst`).

Open items and known weaknesses:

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
- The top places 11,817 repeaters, 6,386 of them behind the 2,893 broadcast
  register outputs (r17, `make report-repeaters`). Copies of the broadcast registers for each
  row of tiles were left out: from the floorplan they would save 8 to 16% of
  an operand net's wire, about 600 repeaters, for about 440 more flops on an
  ungated clock, and no measured figure was made.
- The flow's timer counts the port budgets from other registers than
  sign-off, so its own reading of the symbol outputs' hold at FF is +3.4 ps
  where sign-off's worst hold at the top is +9.9 ps elsewhere. The ECO
  stage trims the hold buffers behind `sym_ready` with 23 ps to spare for
  that difference, measured once (r15).
- The SRAM figures are estimates, and the SRAMs are empty cells in the GDS.
- A ring reset can send one byte of 0x00 downstream and so complete a frame
  that it cut (`doc/interface.rst`, section on resets). The integration
  notes give the rule that avoids it. No test covers it.
- Six surviving mutants are argued unobservable in `doc/verification.rst`,
  not killed. The symbol port's testbench counts in coverage and mutants
  only outside a release run, as an extra bench.
- The project's own equivalence proof of the tile pairs registers freely,
  and sign-off's RTL check of the tile proves the next states of 1,156 of
  its 1,989 registers and rests the other 833 on 64 random runs of 20,000
  cycles (r12).
- The rule that a weight fetch waits for the older table's vectors cannot
  be seen at the ports at 889 ps, so the testbench's `table_wait` run tests
  it with `core_clk` slowed to 19.7 ns. The RTL frees the older table when
  the last vector's third visit has read its weights, a few cycles before
  that vector's results leave, which no result can show.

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
    make model       # regenerate the vectors in tests/cases
    make model-test  # the reference model's self-test

`build/` holds every result; it can be a link to a cache folder.
