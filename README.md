# Haramosh-VTM

Haramosh-VTM is a triple DS3-to-VT1.5 transmultiplexer for access line cards,
built as one flat IHP SG13G2 chip with a 64-pad ring, scan and memory BIST.
Three DS3 lines are framed and demultiplexed to 84 DS1s, which pass through
six elastic stores and are mapped asynchronously into the VT1.5s of three
STS-1 SPEs on a byte-wide add telecom bus. A phase smoother sets each
tributary's justification once per 500 us superframe. The core runs at
140 MHz from one clock, with eight SRAMs.

[![Routed chip](doc/layout_small.png)](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking, budgets, verification) and [doc/interface.rst](doc/interface.rst)
(ports, formats, registers, resets, collisions). The hand-off notes (pads
with board timing, tester map, views) are in
[doc/integration.rst](doc/integration.rst), the releases and what each one
changed in [doc/releases.rst](doc/releases.rst), the review findings with
the tests that cover them in [doc/design_review.rst](doc/design_review.rst),
and the runs in [runs/](runs/README.rst). The clock structure is drawn in
[doc/clock_tree.png](doc/clock_tree.png).

The current release is 1.2 (commit c4ac77f, tag v1.2), a full-layer
revision of 1.1 that recovers power and hold buffers by clock gating and a
designed clock structure, with spare cells for metal-only changes.

## Targets and results

The figures below come from run r21, `make signoff SIGNOFF_ARGS=--record`
on the 1.2 layout at commit 49db2e8, which gave **SIGNOFF PASS** (30 checks,
planted faults among them) with the project's checks passing. Timing is
sign-off's, on its extraction of the routed chip with propagated clocks, at
the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V,
-40 C) for hold. Power is sign-off's on the workload at the typical corner.
The release run r22 repeated the sign-off from an empty clone of the release
commit c4ac77f under the release bars: **SIGNOFF PASS**, 31 checks with the
record, on a final DEF of the same SHA-256. The 1.1 figures are in run r21 beside them.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 140 MHz (7.142 ns) in func and mbist, slow corner, 5% OCV, 215 ps setup and 50 ps hold uncertainty | setup +0.474 ns, hold +0.098 ns (fast corner) | r21, 49db2e8 |
| scan shift at 25 MHz | setup +3.81 ns, hold +0.098 ns | r21, 49db2e8 |
| hold at the fast corner in every mode | +0.098 ns in func, shift and mbist | r21, 49db2e8 |
| board timing: 10 ns DS3, 25 ns marker and SPI, 2 ns hold, 12 ns clock-to-out into 10 pF | met in every mode and corner, pads timed with each corner's own view (least output margin 1.33 ns, `irq_n`) | r21, 49db2e8; pad table in doc/integration.rst |
| about 31,000 cells (limit 62,000) | 42,408 logic cells, 44,390 at synthesis with buffers | r21, 49db2e8 |
| eight SRAMs | six 256x16 stores, 256x32 phase memory, 256x32 counters | netlist |
| core starts at 56% utilisation, outline frozen | 56.7% at the start (spare cells included), 58.5% placed, 61.0% routed; pins, pin order and outline equal to 1.1's | r21 (`make frozen`) |
| one bus byte every ACLK cycle | 1.000 (`bench_bus_bytes_per_aclk`, workload run) | r21, 49db2e8 |
| no payload from a false frame, true slip counts | `ds2_mimic` and `ds2_random` pass in CI; every hunt of the framer unit bench frames at the model's bit; every overflow and underflow counts a slip | CI, doc/interface.rst |
| all eight SRAMs tested within 5,000 cycles at 140 MHz | 4,102 cycles, all pass on the RTL and the routed netlist (behavioural SRAM models, an estimate for silicon) | bench run mbist, sign-off gatesim, r21 |
| eight scan chains within 5% | 1,413 to 1,414 flops, stitched again by clock leaf; shift simulation through every chain passes on the routed netlist | r21, 49db2e8 |
| no test or BIST cell between an SRAM's functional pins and their registers | none, on the routed netlist | r21, 49db2e8 |
| static IR drop 3% per rail | 0.26% | r21, 49db2e8 |
| DC electromigration within the technology limits | at most 0.70 of the limit derated to 125 C (a Metal1 rail), supply pads within an own rating of 70 mA (see doc/plan.rst) | `make check-em`, r21 |
| signals on Metal1 to Metal5, power on Metal5 and TopMetal | routed with no violation and no antenna fault | r21, 49db2e8 |
| LVS, DRC (no waiver) | clean; the kit's extra DRC rules: recommended pad rule Pad.fR flags 951 places in the frozen pad ring, none in the core; the maximal deck had not ended | r21, 49db2e8 |
| netlist equal to the RTL | proved on the placed (CI) and routed (sign-off) netlists; the synthesis netlist also equal to the 1.1 RTL at the ports | r21, `make equivalence-release` |
| mutants 85% of 30, 70% of 20 in control logic; faults of the changed units | 27 of 30 (90%), 17 of 20 (85%) in control; 7 of 7 planted faults caught | r21, 49db2e8 |
| coverage 90% of lines and branches | 98.98% of lines, 97.90% of branches | r21, 49db2e8 |
| power at the workload (no bar) | 27.4 mW at the typical corner, of which the clock network 11.75 mW | r21, 49db2e8 |

Targets of the 1.2 power recovery (the release's own, not the
specification's), against release 1.1:

| target | 1.1 (r18, r20) | 1.2 | run, commit |
|---|---|---|---|
| clock network power at most 12.0 mW | 15.95 mW | 11.75 mW, met | r21, 49db2e8 |
| workload power at most 45.0 mW | 50.12 mW | 27.40 mW, met | r21, 49db2e8 |
| at most 800 hold buffers, at most 10,000 um2 of hold cells with SRAM clock taps | 1,609, 20,831 um2 | 110 buffers and 27 taps, 1,671 um2, met (the 998 balance pads of the tree, 14,490 um2, are tree cells and not counted) | r21 (`make hold-report`) |
| clk register skew at most 250 ps over the whole tree, slow and fast | 437 ps, 182 ps | 220 ps, 105 ps, met (SRAM taps and phase memory port A set apart) | r21 (`make clock-tree-report`) |
| clk register skew at most 150 ps within each gated group, slow and fast | 137 ps, 60 ps (largest group) | **missed** at slow: 162 ps (packer words) and 154 ps (packer queue entries), every other group at most 145 ps; at most 78 ps fast. Best of three structures; limited by the trunk's uneven shift between the placement estimate that sets the balance and the routed wires | r21 (`make clock-tree-report`) |
| levels and insertion below 1.1's | 10-14 levels, 2.20-2.64 ns slow | 8-11 levels, 2.16-2.38 ns slow, met | r21 |
| setup in func and mbist at least +0.20 ns (slow) | +0.267 ns | +0.474 ns, met | r21, 49db2e8 |
| logic cells grow only by gates and spares | 44,149 | 42,408 (spares 910 gates and 280 ties added in layout), met | r21 |
| start utilisation within 2 points of 56% | 56.7% | 56.7%, met | r21 |
| frozen pins, pin order and outline equal to 1.1's | | 0 changes, met | r21 (`make frozen`) |

## Closed and open

| item | state |
|---|---|
| specification, interface with collision rules, design review table | closed |
| reference model and its tests, M12 framer model | closed |
| full-size RTL, every unit and all eight SRAMs | closed; 1.1 changed the M12 framer and the store controller, 1.2 adds clock gates without a change of function |
| top-level bench (twelve runs in sign-off), unit benches, mutants, coverage, planted faults | closed |
| resets across every crossing, collisions at the ports and registers | closed (bench runs cross_bus, cross_ds3, cross_spi, collide) |
| DS2 false frames on payload (R3-2), full store read as empty (C-1) | closed in 1.1 |
| M12 framing under C-bit errors, F-copying payload with constant C bits, spoiled M bits (DR-20) | closed in 1.2: framer unit bench, every hunt at the model's bit, in CI |
| power by unit and group, clock gate duties | closed (runs r20, r21; `make power-breakdown`) |
| clock gating of the free-running registers, equal to 1.1 at the ports | closed in 1.2 (`make equivalence-release`, mutants before layout) |
| designed clock structure, SRAM clock taps, scan chains by clock leaf | closed in 1.2 (run r21, doc/plan.rst Clock tree); the skew within two gated groups misses its aim (below) |
| spare cells for metal-only changes | closed in 1.2: 70 clusters of 17 cells, every register within 235 um of one (doc/plan.rst, Spare cells) |
| hold buffers and clock trees measured by class, mode and corner | closed (`make hold-report`, `make clock-tree-report`) |
| constraints by mode, propagated clocks after the tree, RC per corner | closed |
| routing, routed hold repair, GDS with seal ring and fill | closed |
| DC electromigration check of our own | closed (`make check-em`) |
| hand-off views, pad list, tester map | closed: `make views`, read back by the router and the timer (doc/integration.rst) |
| kit's extra DRC rules | run once (r21): no marker in the core; 951 markers of the recommended rule Pad.fR in the frozen pad ring, listed; the maximal deck had not ended at landing (open) |
| full sign-off by `make signoff` from a clean checkout, release bars | closed: SIGNOFF PASS under the release bars, run r22 (c4ac77f), frozen check against 1.1 passed (r21) |

Open, and known weaknesses:

- The skew within two gated groups (packer words 162 ps, queue entries
  154 ps) is above the 150 ps aim of the power recovery at the slow corner
  (run r21). Balancing on the global route's parasitics was not tried.
- In shift mode the muxed trees of rclk0-2, aclk and sck arrive up to
  0.13 ns after the latest clk register, and the shift captures between
  them take 70 of the 110 hold buffers. Sign-off's `clock_skew_ns` figure
  reads 0.449 ns; its source was not traced.
- The worst electromigration share rose from 0.48 to 0.70 of the derated
  limit on one Metal1 rail (run r21), still within the limit.
- 998 balance pads (14,490 um2) stand in the clock tree, and the trunk has
  no non-default routing rule of its own.
- Findings C-2 to C-5 of the collision review are described, not fixed.
- Of the sign-off mutants, the request FIFO's synchronised pointer bit, the
  smoother's average bit 15, the scan-out select, and the framer's `half`
  survive with reasons in doc/plan.rst. The framer's C check stuck off and
  lost six-M-bit limit survive the twelve sign-off runs and are caught by
  `ds2_mimic` and the framer unit bench, each also a planted fault.
- Sign-off's timer and the flow's final report differ by up to 0.2 ns on
  paths through pads and port nets, since sign-off annotates no wire on port
  nets (run r16). The flow's repairs still extract with the pad pin metal on
  every port net.
- The electromigration check rates the supply pads by their own metal
  (70 mA), since the kit states no rating, and derates the LEF's limits to
  125 C by our own factor of 0.5; both are assumptions stated in
  doc/plan.rst.
- The router's repair on extracted wires runs without its slew and load
  step, which stopped with an internal error (tools/README.rst).
- About 45 reset tree nets are flagged by the router as exposed to
  crosstalk (run r09); no sign-off check covers noise.
- The top-level bench takes longer in sign-off with the gates (135 s for
  the twelve runs on a shared machine, 124 s before).
- The timing models in the views are estimates (exceptions on internal
  pins are not carried), and every MBIST figure rests on behavioural SRAM
  models.

## Building and testing

The test command, which CI runs, is

    bash scripts/ci.sh

It runs the model's tests, the unit benches (store controller and M12
framer included), the bench runs of `design.json` and the DS2 framing runs
on random and on F-copying payload in the four-state simulator with the
mapper's bound checker (`scripts/bench_sim.py`), the sign-off command on the
sources (lock, design, bench, coverage, mutants), the checks of the pad
table and of the bench on a register file that must fail run collide, the
flow from synthesis through detailed placement with the floorplan check and
early sign-off, the equivalence check of the placed netlist, and the
project's own checks of that netlist: a scan shift simulation through every
chain, a four-state simulation in which no control output or SRAM enable is
unknown after reset, and the check that no test or BIST cell sits between an
SRAM's functional pins and their registers. CI starts from an empty `build/`
in a fresh checkout. On commit ee275ff it took 24 min 36 s with `THREADS=4` beside the release run, and passed 13 of 13 steps.

`make signoff` rebuilds the chip from a clean checkout to the merged GDS
with seal ring and fill, builds the hand-off views, runs the sign-off
command (with its planted faults of the framer and the stores) and then the
project's own checks on the routed chip (scan shift, reset unknowns, SRAM
paths, clock skew and electromigration). `make signoff
SIGNOFF_ARGS=--record` also writes the figures to `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` applies the release bars. `make frozen` builds the
1.1 layout from its release commit and runs the sign-off command's frozen
check of this layout against it. `make equivalence-release` proves the
synthesis netlist equal to the 1.1 RTL at the ports (scan enable held low).
`signoff run signoff/extra_drc.toml --only drc` runs the kit's DRC deck
with its extra rules on the final GDS (over an hour). `make views` builds
the views alone into `build/views/` (see doc/integration.rst, Views).
`make layout` stops at the GDS and the picture. `make hold-report`,
`make clock-tree-report` and `make clock-picture` measure and draw the
clock trees and hold buffers of the final layout, and `make power-breakdown`
splits a sign-off power run by unit and group.

Runs outside the sign-off list are run by name, because they would take
the sign-off bench past its time limit. CI runs `ds2_random` and
`ds2_mimic`. Both take `+rounds=N` for more hunts:

    python3 scripts/bench_sim.py +test=ds2_random +rounds=20
    python3 scripts/bench_sim.py +test=ds2_mimic +rounds=20

Releases 1.0 and 1.1 stay buildable from their tags (`git checkout v1.1`
in a clean clone, then `make layout`). The top-level bench is 1.1's from
1.1 on and the sign-off command compares it with its locked copy, so a full
`make signoff` of the 1.0 tag fails that lock check on its older bench,
while its layout still builds.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD and KLayout's Python
module for pictures, Verilator, Python 3 with pytest, and the IHP SG13G2 kit
in `$PDK_ROOT`. A working checkout may link `build/` to a cache folder by
hand; the link is never committed.
