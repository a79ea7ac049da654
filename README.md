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

The routed top level of release 1.2 (run r22): two rows of eight tiles
(green) either side of the spine, with the Gram SRAMs (blue) in pairs under
the tiles that read them and the iterate register files (orange) between the
pairs. The supply is left out and the signal wiring dimmed. Drawn by `make
doc/images/farsund_det_routed.png`.

## Releases

| release | commit | run | what it is |
|---|---|---|---|
| 1.2 | 13dbcae | r22 (`runs/r22_release.rst`) | every pin held to 227 ps of transition, the top of the SRAMs' tables; write registers midway between their SRAMs; tile outputs timed at 15 fF |
| 1.1 | 94c3da9 | r17 (`runs/r17_release.rst`) | `sym_ready` registered at its pin, symbol outputs through a multiplexer with a registered select, hold buffers behind `sym_ready` trimmed at FF |
| 1.0 | 786bb46 | r14 (`runs/r14_release.rst`) | first release |

Run r22 took a clean checkout of commit 13dbcae to GDS, signed both levels
off with the release bars, passed every own check, wrote the hand-off and
passed its reading check, its damaged copies and its comparison:

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS farsund_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Commits after 13dbcae change documents and run records only. Releases 1.1
and 1.0 stay buildable from their commits with the installed tools: run r18
rebuilt 1.0 to r14's layouts byte for byte, and run r19 rebuilt the 1.1
layout from 99babcd, whose flow and sources are those of 94c3da9, to r17's
30,762 cells; r19 ran only sign-off's electrical check on it. Chip integration receives the
folders that `make handoff` writes to `build/handoff/farsund_det` and
`build/handoff/det_tile`, described with the rest of what the integrator
needs in `doc/integration.rst`.

### What changed from 1.1

The SRAMs' Liberty tables reach 227 ps of input transition but set no limit
on an input pin, so nothing held them: on the 1.1 layout 569 of the 2,996
SRAM input pins were above 227 ps at SS, up to 775 ps, and their setup and
hold were read off the tables' ends. Release 1.2 holds every pin to 227 ps
(`set_max_transition 227 [current_design]` in both modes of the top, the
narrowest form the timer takes), and sign-off's electrical check judges it.
On the unchanged 1.1 layout that check then failed on 654 pins (r19). The
RTL is that of 1.1. The layout changed at the causes that the paths showed
(r19):

- The registers that write the same word into SRAMs at both ends of the
  spine stood away from its middle: the Gram write data at the west end,
  440 um from the farthest Gram SRAMs, and the MF write data beside the west
  MF file, 280 um from the east one. They, and the iterate write data and
  address, are now fenced into strips midway between their outermost SRAM
  pins.
- Both modes hold `scan_en` constant and the repairs passed over its tree.
  It is now freed for every repair of transition.
- Tile outputs drive a wire up a channel, up to 13.5 fF; the tile's
  constraints now time its outputs at 15 fF and hold them to 227 ps, so the
  tile was laid out anew.
- The ECO's trim at FF alone now takes hold buffers off both sides of the
  symbol port, each to a keep measured against sign-off's reading and the
  flat check's, because the layout tool counts the port budgets from another
  register (r20).

| figure | 1.1 (r17) | 1.2 (r22) |
|---|---|---|
| SRAM input pins over 227 ps at SS | 569 of 2,996, worst 775 ps | none, worst 212.6 ps |
| tile and standard-cell inputs over their limits | none | none, all within 227 ps |
| setup at SS, sign-off | tile +36.0, top +31.1 ps (Gram write bus) | tile +38.9, top +64.2 ps (`sym_ready`) |
| hold at FF, sign-off | tile +9.28, top +9.9 ps | tile +9.84, top +10.4 ps |
| flat timing (own check) | +24.6 ps setup, +9.7 ps hold | +30.5 ps setup, +10.4 ps hold |
| port registers' clock spread at SS | 43.4 ps of 44.45 | 34.3 ps of 44.45 |
| top's cells, synthesis and routed | 15,597 and 30,762 | 15,504 and 33,917 |
| tile's cells, synthesis and routed | 16,320 and 19,200 | 16,309 and 18,551 |
| repeaters, hold buffers, clock buffers (top) | 11,817, 6,218, 288 | 15,762, 5,391, 337 |
| power on the workload at SS | 140.6 mW | 141.2 mW |
| static drop, top and tile | 1.91%, 0.16% | 1.90%, 0.20% |

`runs/r22_release.rst` has the whole comparison.

## Targets and results

Every figure below comes from release run r22 on commit 13dbcae. Figures are
sign-off's unless marked as an own check.

| target | specification | result |
|---|---|---|
| core clock, tile, SS | 889 ps | +38.9 ps setup slack, routed |
| core clock, top, SS | 889 ps | +64.2 ps setup slack, routed |
| hold at FF | not negative | +9.84 ps tile, +10.4 ps top |
| flat timing of both levels (own check) | not negative | +30.5 ps setup, +10.4 ps hold |
| transition at every pin | 227 ps, the SRAMs' tables | met at both levels in both modes and every corner; SRAM inputs at most 212.6 ps at SS |
| throughput | at most 24 cycles a vector | 24.000 (workload run) |
| tile cells | about 25,000 | 16,309 at synthesis, 18,551 routed |
| top's own cells | about 12,000 (at most 24,000) | 15,504 at synthesis, 33,917 routed |
| tile outline | 1:1 to 1:1.4 at 58% | 58.212 x 69.120 um, 1:1.19 |
| die | two rows of eight tiles, channels at most 12 um | 571.428 x 212.760 um, 11.772 um channels |
| SLVT share (own check) | at most 25% of cells | 3.75% tile, 2.3% top |
| scan chains (own check) | at most 500 flops, one clock | 397 and 398 a tile, 16 of 370 to 396 at the top; shift through all 96 passes |
| slice registers (own check) | within 2 um of their sites | 1,979 of 1,979, farthest 1.134 um |
| static IR drop | 3% a rail: top 2%, tile 1% | 1.90% top, 0.20% tile, 2.10% together (own check) |
| power on the workload | none given | 141.2 mW at SS: SRAMs 114.4 mW (Liberty 62.4 mW and the allowance of 52 mW), tiles 16 x 0.954 mW, the top's own logic 11.6 mW |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 99.7%, 98.6%, 28 of 30, 16 of 20 |
| DRC, tile and top | no class beyond a stock block's | both clean in the judged rules |

All timing, power and drop figures rest on SRAM views that are typical
only, timed with a 10% derate, so they are estimates.

## Status

Both levels are signed off and released as 1.2 (r22). The RTL is frozen
at revision 1.1, with the outlines above held as goals in both levels'
limits.

Closed: the specification and interface, the reference model and its
vectors, the RTL of both levels, the testbench (eleven runs, held fixed)
and the symbol port's testbench (three runs), the constraints by mode with
the transition limit, both levels through routing, GDS and the whole
sign-off, the project's own checks, and the hand-off views with the check
that reads them (`make handoff handoff-check`, described in
`doc/integration.rst`).

Open items and known weaknesses:

- The flow's timer counts the symbol port's budgets from other registers
  than sign-off and the flat check: on the 1.2 layout it read the outputs'
  hold 32 ps below the flat check and 55 ps below sign-off, and the hold
  from `sym_ready` 25 ps above the flat check (r20). The ECO's trim keeps
  -12 ps on the outputs and 41 ps from `sym_ready` in its own reading,
  measured on one layout. A session with SS, TT and FF loaded did not
  reproduce sign-off's reference (r19, trial 5).
- The worst Gram write path (`u_gram_store.odd_data[88]` to
  `u_bank1_macro3`, +108.8 ps at SS) carries two hold buffers at its
  register for the near SRAMs, whose clock arrives 37 ps after the
  register's at FF and which hold for 50 ps. With the write buses buffered
  the nearest of them reads +81.6 ps of hold with those two, so they are no
  longer needed in sign-off's reading; only the flow's hold repair takes
  buffers out, and it left them (r22 record).
- The top's global route leaves 1,245 tracks over the router's adjusted
  capacity, all within free tracks, and 3.0% of the die above what it
  estimates detailed routing can fill (1.1: 48 tracks, 1.6%); the detailed
  route finishes with no violation. The project's log check of these
  messages runs on the tile's stages only.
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
- The top places 15,762 repeaters, 7,772 of them behind the 2,893 broadcast
  register outputs (r22, `make report-repeaters`). Copies of the broadcast
  registers for each row of tiles were left out: from the floorplan they
  would save 8 to 16% of an operand net's wire, about 600 repeaters, for
  about 440 more flops on an ungated clock, and no measured figure was made.
- Layers of their own for the long write buses and repeaters placed by hand
  at the SRAMs' pin edges were not tried in 1.2: with the registers midway
  the repairs keep every SRAM input within 212.6 ps (r22).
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
