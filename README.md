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

The routed top level of run r14: two rows of eight tiles (green) either side
of the spine, with the Gram SRAMs (blue) in pairs under the tiles that read
them and the iterate register files (orange) between the pairs. The supply
is left out and the signal wiring dimmed. Drawn by `make
doc/images/farsund_det_routed.png`.

## Release

Release 1.0 is commit 786bb46 (tag `v1.0`). Run r14 took a clean checkout
of it to GDS, signed both levels off with the release bars and passed every
own check and the hand-off's reading check (`runs/r14_release.rst`):

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS farsund_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Chip integration receives the folders that `make handoff` writes to
`build/handoff/farsund_det` and `build/handoff/det_tile`, described with the
rest of what the integrator needs in `doc/integration.rst`.

## Targets and results

Every figure below comes from run r14 on commit 786bb46, whose layouts are
equal byte for byte to those of run r12, a `make signoff` of commit c5d31b1
from a clean checkout (`runs/r12_clean_signoff.rst`). Figures are
sign-off's unless marked as an own check. Later commits change documents
only.

| target | specification | result |
|---|---|---|
| core clock, tile, SS | 889 ps | +36.0 ps setup slack, routed |
| core clock, top, SS | 889 ps | +3.0 ps setup slack, routed |
| hold at FF | not negative | +9.28 ps tile, +10.9 ps top |
| flat timing of both levels (own check) | not negative | +3.5 ps setup, +9.7 ps hold |
| throughput | at most 24 cycles a vector | 24.000 (workload run) |
| tile cells | about 25,000 | 16,320 at synthesis, 19,200 routed |
| top's own cells | about 12,000 (at most 24,000) | 15,176 at synthesis, 28,895 routed |
| tile outline | 1:1 to 1:1.4 at 58% | 58.212 x 69.120 um, 1:1.19 |
| die | two rows of eight tiles, channels at most 12 um | 571.428 x 212.760 um, 11.772 um channels |
| SLVT share (own check) | at most 25% of cells | 2.1% tile, 5.9% top |
| scan chains (own check) | at most 500 flops, one clock | 4 x 398 and 397 a tile, 16 of 370 to 390 at the top; shift through all 96 passes |
| slice registers (own check) | within 2 um of their sites | 1,979 of 1,979, farthest 1.242 um |
| static IR drop | 3% a rail: top 2%, tile 1% | 1.91% top, 0.16% tile, 2.07% together (own check) |
| power on the workload | none given | 140.4 mW at SS |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 99.7%, 98.5%, 28 of 30, 16 of 20 |
| DRC, tile and top | no class beyond a stock block's | both clean in the judged rules |

All timing, power and drop figures rest on SRAM views that are typical
only, timed with a 10% derate, so they are estimates.

## Status

Both levels are signed off and released as 1.0. Runs r12 (commit c5d31b1),
r13 (commit 2910c1b) and r14 (commit 786bb46), the last two with
`--release`, each rebuilt them from a clean checkout and ended in `SIGNOFF PASS det_tile` and `SIGNOFF PASS
farsund_det`, and every own check passed on their layouts, which repeat byte
for byte from the committed files. The RTL is frozen, with the outlines
above held as goals in both levels' limits.

Closed: the specification and interface, the reference model and its
vectors, the RTL of both levels, the testbench (eleven runs), the constraints by
mode, both levels through routing, GDS and the whole sign-off, the project's
own checks, and the hand-off views with the check that reads them
(`make handoff handoff-check`, described in `doc/integration.rst`).

Open items and known weaknesses:

- Crosstalk is not analysed. The router's crosstalk repair is turned off at
  the top, because at global route it added about 22,500 buffers and left
  setup at -68 ps (r05), and sign-off has no crosstalk delay or noise
  analysis. The coupling capacitance counts only as load.
- The top's setup margin is +3.0 ps, on the paths from `sym_ready` into the
  symbol output's load enables, which carry three or four hold buffers each.
  No flow-only change was found that widens it (r12). A register on
  `sym_ready` at the pin would, at the cost of the RTL freeze.
- The top places 11,339 repeaters, 6,106 of them behind the 2,893 broadcast
  register outputs, which drive 12,184 loads in both rows of tiles (r12,
  `make report-repeaters`). A register copy for each row of tiles in the
  broadcast pipeline is the next step for repeater count, and for margin on
  the broadcast paths, whose worst reads +119.7 ps in the flow's view.
- The SRAM figures are estimates, and the SRAMs are empty cells in the GDS.
- A ring reset can send one byte of 0x00 downstream and so complete a frame
  that it cut (`doc/interface.rst`, section on resets). The integration
  notes give the rule that avoids it. No test covers it.
- Six surviving mutants are argued unobservable in `doc/verification.rst`,
  not killed.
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
