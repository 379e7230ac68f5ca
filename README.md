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
[doc/integration.rst](doc/integration.rst). Review findings and the tests
that cover them are in [doc/design_review.rst](doc/design_review.rst), and
the runs in [runs/](runs/README.rst).

## Release 1.1

Release 1.1 is commit 77636e0, tagged v1.1. It is a full-layer revision of
release 1.0 (commit 704f595, tagged v1.0) with two functional fixes, in the
same pad ring, pin order, outline, macro places and power grid:

- The M12 framer no longer frames on payload that copies the F bits. Its F
  ring sweeps on while one taken candidate is checked on its M and C bits,
  and only that check puts a DS2 in frame (design review R3-2). Bench run
  `ds2_mimic` now passes: at 20 rounds no false frame in 420 hunts and no
  payload on the bus, true frame at most 2.29 ms after the stream starts.
- Each store channel keeps its fill instead of a read pointer, so a full
  store is no longer read as empty and every overflow and underflow counts
  one slip (finding C-1).

The sign-off command's frozen check compares the pins, pin order and outline
of the 1.1 layout with those of the 1.0 final layout built from its release
commit (`make frozen`, run r19). The integrator must take again the GDS, the
netlists, the SPEF and the Liberty, LEF and SDC views of `make views`. The
pad list (doc/pad_table.rst, unchanged) and the board timing stand. The
tester map stands with its new figures: chains of 1,413 and 1,414 flops
(1,414 shift cycles at most, 56.6 us at 25 MHz) and 4,102 cycles for MBIST,
both measured again on 1.1 (doc/integration.rst).

Release 1.0 stays buildable from its tag: `git checkout v1.0` (commit
704f595) in a clean clone, then `make signoff` as below. `make frozen` builds
it on its own in `build/release-1.0` from that commit.

## Targets and results

The release run r19 (`make signoff SIGNOFF_ARGS=--release` from an empty
clone of commit 77636e0) gave **SIGNOFF PASS** with 31 checks, the record and the planted faults
among them, in 52 minutes, and the project's checks passed. `make frozen`
then passed the frozen check: 0 changes to pins, pin order and outline. The figures below
come from run r18 on the same layout (the final DEF of both has one
SHA-256) with the sign-off figures recorded in runs/signoff.csv. Timing is
sign-off's, on its extraction of the routed chip with propagated clocks, at
the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V,
-40 C) for hold. The 1.0 figures are in run r18 beside them.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 140 MHz (7.142 ns) in func and mbist, slow corner, 5% OCV, 215 ps setup and 50 ps hold uncertainty | setup +0.267 ns, hold +0.095 ns (fast corner) | r18, c186eb9 |
| scan shift at 25 MHz | setup +4.55 ns, hold +0.095 ns | r18, c186eb9 |
| hold at the fast corner in every mode | +0.095 ns in func, shift and mbist | r18, c186eb9 |
| board timing: 10 ns DS3, 25 ns marker and SPI, 2 ns hold, 12 ns clock-to-out into 10 pF | met in every mode and corner, pads timed with each corner's own view (least output margin 2.07 ns, `irq_n`) | r18, c186eb9; pad table in doc/integration.rst |
| about 31,000 cells (limit 62,000) | 44,149 logic cells, 45,953 at synthesis with buffers | r18, c186eb9 |
| eight SRAMs | six 256x16 stores, 256x32 phase memory, 256x32 counters | netlist |
| core starts at 56% utilisation, outline frozen with 1.0 | 56.7% at the start, 58.4% placed, 60.9% routed; die 5,677,731 um2 against the frozen 5,677,800 um2; pins, pin order and outline equal to 1.0's | r18, r19 |
| one bus byte every ACLK cycle | 1.000 (`bench_bus_bytes_per_aclk`, workload run) | r18, c186eb9 |
| no payload from a false frame, true slip counts | `ds2_mimic` and `ds2_random` pass at 20 rounds (0 false frames in 840 hunts); every overflow and underflow counts a slip (bench run collide, store unit bench) | r15 (1.0 fails), doc/interface.rst |
| all eight SRAMs tested within 5,000 cycles at 140 MHz | 4,102 cycles, all pass on the RTL and the routed netlist (behavioural SRAM models, an estimate for silicon) | bench run mbist, sign-off gatesim, r18 |
| eight scan chains within 5% | 1,413 to 1,414 flops, shift simulation through every chain passes on the routed netlist | r18, c186eb9 |
| no test or BIST cell between an SRAM's functional pins and their registers | none, on the routed netlist | r18, c186eb9 |
| static IR drop 3% per rail | 0.49% | r18, c186eb9 |
| DC electromigration within the technology limits | at most 0.48 of the limit derated to 125 C (a Metal1 rail), supply pads within an own rating of 70 mA (see doc/plan.rst) | `make check-em`, r18 |
| signals on Metal1 to Metal5, power on Metal5 and TopMetal | routed with no violation and no antenna fault | r18, c186eb9 |
| LVS, DRC (no waiver) | clean; the kit's extra DRC rules are not run | r18, c186eb9 |
| netlist equal to the RTL | proved on the placed (CI) and routed (sign-off) netlists | r18, c186eb9 |
| mutants 85% of 30, 70% of 20 in control logic; faults of the changed units | 26 of 30 (86.7%), 17 of 20 (85%) in control; 6 of 6 planted faults caught | r18, c186eb9 |
| coverage 90% of lines and branches | 99.0% of lines, 98.3% of branches | r18, c186eb9 |
| power at the workload (no bar) | 50.1 mW at the typical corner, of which the clock network 16.0 mW | r18, c186eb9 |

## Closed and open

| item | state |
|---|---|
| specification, interface with collision rules, design review table | closed |
| reference model and its tests, M12 framer model | closed |
| full-size RTL, every unit and all eight SRAMs | closed; release 1.1 changes the M12 framer and the store controller |
| top-level bench (twelve runs in sign-off), unit benches, mutants, coverage, planted faults | closed |
| resets across every crossing, collisions at the ports and registers | closed (bench runs cross_bus, cross_ds3, cross_spi, collide) |
| mapper reads past array ends (design review R3-1) | closed: never while the value is used, asserted in the four-state bench runs |
| DS2 false frames on payload (design review R3-2) | closed in 1.1: `ds2_random` and `ds2_mimic` pass, both in CI |
| full store read as empty (finding C-1) | closed in 1.1: bench run collide, store unit bench |
| flow's final timing against sign-off | closed (run r16): hold within 8 ps, worst setup within 41 ps on the 1.0 layout |
| hold buffers and clock trees measured by class, mode and corner | closed (runs r17, r18; `make hold-report`, `make clock-tree-report`) |
| constraints by mode, propagated clocks after the tree, RC per corner | closed (run r10) |
| fanout trees for scan enable, test mode and resets | closed (runs r09, r18) |
| clock trees, routing, routed hold repair stage, GDS with seal ring and fill | closed (runs r10, r18) |
| DC electromigration check of our own | closed (`make check-em`) |
| hand-off views, pad list, tester map | closed: `make views`, read back by the router and the timer (doc/integration.rst) |
| full sign-off by `make signoff` from a clean checkout, release bars | closed: SIGNOFF PASS, run r19 (77636e0), frozen check passed |

Open, and known weaknesses:

- Findings C-2 to C-5 of the collision review are described, not fixed.
- A line with C-bit errors in every subframe frames only by the slower
  confirmation. The framer model puts the true frame at 4.85 ms at most in
  1,000 such hunts, beyond the 3 ms of a clean stream, and no bench run
  hunts under C-bit errors (the framer unit bench does, in three hunts).
  Payload that copies F and also holds its C positions constant is told
  apart by its M bits alone (about 6% per take).
- Two framer mutants of the sign-off draw survive its twelve runs: the C
  check stuck off, which `ds2_mimic` and a planted fault catch, and the
  six-M-bit limit lost, which no run catches but the framer unit bench and
  a planted fault do (doc/plan.rst, Verification).
- Sign-off's timer and the flow's final report differ by up to 0.2 ns on
  paths through pads and port nets, since sign-off annotates no wire on port
  nets (run r16). The flow's repairs still extract with the pad pin metal on
  every port net.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`).
- The electromigration check rates the supply pads by their own metal
  (70 mA), since the kit states no rating, and derates the LEF's limits to
  125 C by our own factor of 0.5; both are assumptions stated in
  doc/plan.rst.
- The router's repair on extracted wires runs without its slew and load
  step, which stopped with an internal error (tools/README.rst).
- About 45 reset tree nets are flagged by the router as exposed to
  crosstalk (run r09); no sign-off check covers noise.
- The top-level bench takes about 41 s in sign-off, just over the 40 s that
  keeps mutants and gate simulation quick.
- The timing models in the views are estimates (exceptions on internal
  pins are not carried), and every MBIST figure rests on behavioural SRAM
  models.

## Building and testing

The test command, which CI runs, is

    bash scripts/ci.sh

It runs the model's tests, the unit benches (store controller included),
the bench runs of `design.json` and the DS2 framing runs on random and on
F-copying payload in the four-state simulator with the mapper's bound
checker (`scripts/bench_sim.py`), the sign-off command on the sources (lock,
design, bench, coverage, mutants), the checks of the pad table and of the
bench on a register file that must fail run collide, the flow from
synthesis through detailed placement with the floorplan check and early
sign-off, the equivalence check of the placed netlist, and the project's own
checks of that netlist: a scan shift simulation through every chain, a
four-state simulation in which no control output or SRAM enable is unknown
after reset, and the check that no test or BIST cell sits between an SRAM's
functional pins and their registers. CI starts from an empty `build/` in a
fresh checkout. From empty it took 13 min 1 s with `THREADS=4` beside a
`make signoff` run (commit c186eb9, 13 of 13 steps passed), and 11 min 56 s
likewise on the release commit 77636e0.

`make signoff` rebuilds the chip from a clean checkout to the merged GDS
with seal ring and fill, builds the hand-off views, runs the sign-off
command (with its planted faults of the framer and the stores) and then the
project's own checks on the routed chip (scan shift, reset unknowns, SRAM
paths, clock skew and electromigration). `make signoff
SIGNOFF_ARGS=--record` also writes the figures to `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` applies the release bars. `make frozen` builds the
1.0 layout from its release commit and runs the sign-off command's frozen
check of this layout against it. `make views` builds the views alone into
`build/views/` (see doc/integration.rst, Views). `make layout` stops at the
GDS and the picture, which `make final-picture` draws into
`build/flow/final/` (doc/layout.png and doc/layout_small.png are copies from
r18). `make hold-report` and `make clock-tree-report` write the hold buffer
and clock tree reports of the final layout into `build/flow/reports/`.

Runs outside the sign-off list are run by name, because they would take
the sign-off bench past its time limit. CI runs `ds2_random` and
`ds2_mimic`. Both take `+rounds=N` for more hunts:

    python3 scripts/bench_sim.py +test=ds2_random +rounds=20
    python3 scripts/bench_sim.py +test=ds2_mimic +rounds=20

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD for pictures, Verilator,
Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. A working
checkout may link `build/` to a cache folder by hand; the link is never
committed.
