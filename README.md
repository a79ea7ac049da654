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

The routed top level of release 1.3 (run r25, equal to the release run
r26): two rows of eight tiles (green) either side of the spine, with the Gram
SRAMs (blue) in pairs under the tiles that read them and the iterate register
files (orange) between the pairs. The supply is left out and the signal
wiring dimmed. Drawn by `make doc/images/farsund_det_routed.png`.

## Releases

| release | commit | run | what it is |
|---|---|---|---|
| 1.3 | 6ea12b6 | r26 (`runs/r26_release.rst`) | hold buffers taken off at their causes: chains in clock-tree order, a clock schedule for the SRAMs, the input port registers and the clock gates, tile input budgets from what the top delivers, buffers at the clock pins; hand-off models for each mode checked port by port |
| 1.2 | 13dbcae | r22 (`runs/r22_release.rst`) | every pin held to 227 ps of transition, the top of the SRAMs' tables; write registers midway between their SRAMs; tile outputs timed at 15 fF |
| 1.1 | 94c3da9 | r17 (`runs/r17_release.rst`) | `sym_ready` registered at its pin, symbol outputs through a multiplexer with a registered select, hold buffers behind `sym_ready` trimmed at FF |
| 1.0 | 786bb46 | r14 (`runs/r14_release.rst`) | first release |

Run r26 took a clean checkout of commit 6ea12b6, signed both levels off
with the release bars, passed every own check, wrote the hand-off and passed
its reading check, its damaged copies, its comparison and the lock, in 55
minutes (`runs/r26_release.rst`):

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS farsund_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Commits after 6ea12b6 change documents and run records only. The release's
layouts are those of run r25, whose figures the tables below give. Every
target of the revision is met but one: the top's timing models read its ports
up to 4.69 ps better than its netlist, against an aim of 0.5 ps (see the open
items).

Releases 1.2, 1.1 and 1.0 stay buildable from their commits with the
installed tools, whose versions (`tools/README.rst`) have not changed since:
r22 built 1.2 from a clean checkout of 13dbcae, run r18 rebuilt 1.0 byte for
byte and run r19 rebuilt the 1.1 layout. This revision rebuilt none of them;
its 1.2 figures are r22's, read on r22's own build. Chip integration
receives the folders that `make handoff` writes to `build/handoff/farsund_det`
and `build/handoff/det_tile`, described with the rest of what the integrator
needs in
`doc/integration.rst`.

### What changed from 1.2

Release 1.2 met every target with 644 hold buffers in each tile and 5,391
at the top, 15,695 on the block (r23). The RTL is that of 1.1, and the
layouts changed at the causes that the paths showed (r24):

- Chains were stitched by location before the clock tree existed, so most
  hops crossed between leaves of the tree. Both levels now stitch them again
  once the tree stands, leaf by leaf in the tree's order, and end each chain
  on the leaf nearest the registers' mean. No lock-up latch is needed.
- Every tile input was taken to arrive 15 ps after the tile's mean clock,
  about one hold buffer per pin register. The budgets now come from what the
  top delivers at FF in flat timing, less 10 ps for skew between the trees:
  24 ps for row data, 40 ps for the operands and reset, 0 for scan inputs.
- The SRAMs hold their inputs for 50 ps. Their clocks are now scheduled
  ahead of their taps (Gram SRAMs 50 ps, register files 100 ps at SS) from
  buffers beside the trunk, which the write paths' setup allows.
- The Gram and MF input port registers take their pins against a minimum
  delay of 0 from the mean clock. They now have a branch of their own,
  20 ps ahead of their tap, as far as the port registers' bound allows.
- Clock gates whose registers came 20 to 50 ps after their tap now have
  buffers of their own on the trunk, scheduled to the tap's mean.
- The layout's setup repair after the tree sized every cell for area and took
  buffers off short paths, and the hold repair then put them back: it now
  keeps to the failing paths. Hold at global route is repaired on the tree
  stage's wire estimate, whose clock leaves came closer to extraction than the
  router's estimate (which put some 60 ps late at SS).
- The symbol port's trim keeps were measured again on the new tree against
  sign-off and the flat check.
- The hand-off's timing models are written for each mode and corner on the
  hand-off SPEF, the check compares each model with its netlist port by port
  within 0.5 ps, and buffers at the clock pins and at the top's scan and ring
  inputs keep the pin nets that a model lumps short.

| figure | 1.2 (r22) | 1.3 (r25) |
|---|---|---|
| hold buffers in a tile | 644 (373 SI, 271 D) | 122 (7 SI, 115 D) |
| hold buffers at the top | 5,391 (1,863 SI, 2,559 D, 725 SRAM, 143 port, 101 other) | 2,298 (65 SI, 1,936 D, 9 SRAM, 29 port, 259 other) |
| setup at SS, sign-off | tile +38.9, top +64.2 ps | tile +37.4, top +39.1 ps (`sym_ready`) |
| hold at FF, sign-off | tile +9.84, top +10.4 ps | tile +10.2, top +8.37 ps |
| flat timing (own check) | +30.5 ps setup, +10.4 ps hold | +30.2 ps setup, +9.2 ps hold |
| port registers' clock spread, SS / TT / FF | 34.3 ps at SS | 18.3 / 16.2 / 16.9 ps (bound 44.45) |
| top's cells, synthesis and routed | 15,504 and 33,917 | 15,626 and 30,061 |
| tile's cells, synthesis and routed | 16,309 and 18,551 | 16,309 and 17,765 |
| repeaters, hold buffers, clock buffers (top) | 15,762, 5,391, 337 | 15,038, 2,298, 345 |
| top's global route, tracks over adjusted capacity | 1,245, 3.0% of the die over fill | 393, 2.6% of the die over fill |
| power on the workload at SS | 141.2 mW (114.4, 16 x 0.954, 11.6) | 141.4 mW (114.4, 16 x 0.949, 11.8) |
| static drop, top and tile | 1.90%, 0.20% | 1.90%, 0.19% |

`runs/r26_release.rst` has the whole comparison.

## Targets and results

Every figure below comes from run r25, whose layouts the release run r26
rebuilt byte for byte from commit 6ea12b6. Figures are sign-off's unless
marked as an own check.

| target | specification | result |
|---|---|---|
| core clock, tile, SS | 889 ps | +37.4 ps setup slack, routed |
| core clock, top, SS | 889 ps | +39.1 ps setup slack, routed |
| hold at FF | not negative (revision 1.3: +5 ps) | +10.2 ps tile, +8.37 ps top |
| flat timing of both levels (own check) | not negative (revision 1.3: +20 ps setup, +5 ps hold) | +30.2 ps setup, +9.2 ps hold |
| hold buffers (revision 1.3) | at most 322 a tile, 2,695 at the top | 122 a tile, 2,298 at the top |
| transition at every pin | 227 ps, the SRAMs' tables | met at both levels in both modes and every corner; SRAM inputs at most 171.5 ps at SS |
| throughput | at most 24 cycles a vector | 24.000 (workload run) |
| tile cells | about 25,000 | 16,309 at synthesis, 17,765 routed |
| top's own cells | about 12,000 (at most 24,000) | 15,626 at synthesis, 30,061 routed |
| tile outline | 1:1 to 1:1.4 at 58% | 58.212 x 69.120 um, 1:1.19 |
| die | two rows of eight tiles, channels at most 12 um | 571.428 x 212.760 um, 11.772 um channels |
| SLVT share (own check) | at most 25% of cells | 4.00% tile, 3.32% top |
| scan chains (own check) | at most 500 flops, one clock | 397 and 398 a tile, 16 of 370 to 396 at the top, each ending within 18.6 ps of the registers' mean at SS; shift through all 96 passes |
| port registers' clock spread | within 44.45 ps of their mean | 18.3 ps SS, 16.2 ps TT, 16.9 ps FF |
| slice registers (own check) | within 2 um of their sites | 1,979 of 1,979, farthest 1.134 um |
| static IR drop | 3% a rail: top 2%, tile 1% | 1.90% top, 0.19% tile, 2.10% together (own check) |
| power on the workload | none given | 141.4 mW at SS: SRAMs 114.4 mW (Liberty 62.4 mW and the allowance of 52 mW), tiles 16 x 0.949 mW, the top's own logic 11.8 mW |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 99.7%, 98.6%, 28 of 30, 16 of 20 |
| DRC, tile and top | no class beyond a stock block's | both clean in the judged rules |

All timing, power and drop figures rest on SRAM views that are typical
only, timed with a 10% derate, so they are estimates.

## Status

Both levels are signed off and released as 1.3 (r26). The RTL is frozen
at revision 1.1, with the outlines above held as goals in both levels'
limits. Every target of revision 1.3 is met.

Closed: the specification and interface, the reference model and its
vectors, the RTL of both levels, the testbench (eleven runs, held fixed)
and the symbol port's testbench (three runs), the constraints by mode with
the transition limit and the tile's derived input budgets, both levels
through routing, GDS and the whole sign-off, the project's own checks, the
report of hold buffers by class (`make report-hold-buffers`), and the
hand-off views with the check that reads them and compares each model with
its netlist (`make handoff handoff-check`, described in
`doc/integration.rst`).

Open items and known weaknesses:

- The top's timing models read its ports up to 4.69 ps better than the
  netlist (hold from `scan_in[95]` at SS) and 2.42 ps for setup (from
  `mf_beat[1]`), where the revision aimed at the 0.5 ps of table
  interpolation that the tile's models meet (0.25 ps at most). The top's
  pins stand on die edges without rows, so the first cell behind its clock,
  scan and ring pins stands 71 um away, and a model lumps that pin net. Three
  attempts: models for each mode on the hand-off SPEF (4.64 ps on the 1.2
  layouts), buffers at the clock pins with the scan and ring input buffers in
  the nearest row (4.69 ps; the tile came within the tolerance), and every
  input buffer moved to its pin (the ECO's route then ended with 33 shorts,
  r24). Rows at the pins' edges would need grid vias beside the tiles'
  obstructions, which the floorplan's keep-outs exclude. The hand-off check
  holds the top to 5.0 ps and lists every port beyond 0.5 ps; the top's
  reset pins, bounded by a maximum delay that no model carries, are left out
  of the comparison.
- The top's global route leaves 2.6% of the die above what the router
  estimates detailed routing can fill (1.2: 3.0%), and 393 tracks over its
  adjusted capacity, all within free tracks; detailed routing finishes with
  no violation. The log check holds the top to release 1.2's 3.0% and the
  tile to none.
- The layout session counts the symbol port's budgets from another register
  than sign-off and the flat check. On the 1.3 tree it reads the hold from
  `sym_ready` 7.7 ps under sign-off and the outputs 5.8 ps over it (r24),
  and the trim's keeps (5.5 and 19 ps) rest on those offsets, measured on
  one layout.
- The hold repair at global route works on the tree stage's wire estimate,
  so the ECO on extracted wires adds the rest: about 990 cells changed on
  the 1.3 top. Moving every input buffer of the top to its pin put 1,207
  hold buffers into the ECO and its route ended with 33 shorts (r24, trial
  12), so only the scan and ring inputs have their buffers at the pins.
- Power did not fall with the hold buffers: the top reads 141.4 mW against
  141.2 mW, its clock 0.34 mW more for the branches and buffers of the
  schedule, and a tile 0.949 mW against 0.954 mW.
- The SRAM clocks are scheduled by whole nets of the trunk and a buffer
  size: the register files came 85.7 to 106.4 ps ahead of their taps for
  100 ps asked, the input port registers 20.8 ps for 20 ps.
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
- The top places 15,038 repeaters, 7,716 of them behind the 2,893 broadcast
  register outputs (r25, `make report-repeaters`). Copies of the broadcast
  registers for each row of tiles were left out: from the floorplan they
  would save 8 to 16% of an operand net's wire, about 600 repeaters, for
  about 440 more flops on an ungated clock, and no measured figure was made.
- Layers of their own for the long write buses and repeaters placed by hand
  at the SRAMs' pin edges were not tried: with the registers midway the
  repairs keep every SRAM input within 171.5 ps (r25).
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
    make report-hold-buffers              # hold buffers of both levels by class (HOLD_STAGE=cts, grt or final)
    make model       # regenerate the vectors in tests/cases
    make model-test  # the reference model's self-test

`build/` holds every result; it can be a link to a cache folder.
