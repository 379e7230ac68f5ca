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

## Targets and results

`make signoff` from a clean checkout of commit 1c180e1 gave **SIGNOFF PASS**
(run r13: 29 checks passed, the project's own checks on the routed chip
passed). Release 1.0 is commit 704f595, tagged v1.0, which adds the
hand-off views to `make signoff`. Its release run r14 (`make signoff` with
the release bars, from an empty clone, 54 minutes) gave **SIGNOFF PASS**
with 30 checks, the record among them, and the project's checks passed. The figures below
come from r13 (layout identical to r12's, commit 20cdf2e) unless the row
says otherwise. Timing is sign-off's, on its extraction of the routed chip
with propagated clocks, at the slow corner (1.08 V, 125 C) for setup and the
fast corner (1.32 V, -40 C) for hold.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 140 MHz (7.142 ns) in func and mbist, slow corner, 5% OCV, 215 ps setup and 50 ps hold uncertainty | setup +0.089 ns, hold +0.095 ns (fast corner) | r13, 1c180e1 |
| scan shift at 25 MHz | setup +4.16 ns, hold +0.095 ns | r13, 1c180e1 |
| hold at the fast corner in every mode | +0.095 ns in func, shift and mbist | r13, 1c180e1 |
| board timing: 10 ns DS3, 25 ns marker and SPI, 2 ns hold, 12 ns clock-to-out into 10 pF | met in every mode and corner (least output margin 2.05 ns, `irq_n`) | r13, 1c180e1; pad table in doc/integration.rst |
| about 31,000 cells (limit 62,000) | 44,291 logic cells, 46,259 at synthesis with buffers | r13, 1c180e1 |
| eight SRAMs | six 256x16 stores, 256x32 phase memory, 256x32 counters | netlist |
| core starts at 56% utilisation, outline frozen at RTL freeze | 56.4% at the start, 58.2% placed, 60.8% routed; die 5,677,731 um2 against the frozen 5,677,800 um2 | r13, 1c180e1 |
| one bus byte every ACLK cycle | 1.000 (`bench_bus_bytes_per_aclk`, workload run) | r13, 1c180e1 |
| bus byte at most 4 ACLK after its marker | exactly 4 on every byte checked | bench runs workload, marker |
| all eight SRAMs tested within 5,000 cycles at 140 MHz | 4,102 cycles, all pass on the RTL and the routed netlist (behavioural SRAM models, an estimate for silicon) | bench run mbist, sign-off gatesim, r13 |
| eight scan chains within 5% | 1,386 to 1,387 flops, shift simulation through every chain passes on the routed netlist | r13, 1c180e1 |
| no test or BIST cell between an SRAM's functional pins and their registers | none, on the routed netlist | r13, 1c180e1 |
| static IR drop 3% per rail | 0.45% | r13, 1c180e1 |
| DC electromigration within the technology limits | at most 0.48 of the limit derated to 125 C (a Metal1 rail), supply pads at most 12.2 of 70 mA (an own rating, see doc/plan.rst) | `make check-em`, r13 |
| signals on Metal1 to Metal5, power on Metal5 and TopMetal | routed with no violation and no antenna fault | r13, 1c180e1 |
| LVS, DRC (no waiver) | clean; the kit's extra DRC rules are not run | r13, 1c180e1 |
| netlist equal to the RTL | proved on the placed (CI) and routed (sign-off) netlists | r13, 1c180e1 |
| mutants 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%), 17 of 20 (85%) in control | r13, 1c180e1 |
| coverage 90% of lines and branches | 99.2% of lines, 98.5% of branches | r13, 1c180e1 |
| power at the workload (no bar) | 48.3 mW at the typical corner | r13, 1c180e1 |

## Closed and open

| item | state |
|---|---|
| specification, interface with collision rules, design review table | closed |
| reference model and its tests | closed |
| full-size RTL, every unit and all eight SRAMs | closed, frozen at e7cae22, with one change since (M12 framing, commit 4897cdc) |
| top-level bench (twelve runs in sign-off, 40.6 s in r13), unit benches, mutants, coverage | closed |
| resets across every crossing, collisions at the ports and registers | closed (bench runs cross_bus, cross_ds3, cross_spi, collide) |
| mapper reads past array ends (design review R3-1) | closed: never while the value is used, asserted in the four-state bench runs |
| DS2 false frames on payload (design review R3-2) | closed for random payload (`ds2_random` in CI); open for payload copying F (`ds2_mimic` fails) |
| constraints by mode, propagated clocks after the tree, RC per corner | closed (run r10) |
| fanout trees for scan enable, test mode and resets | closed (run r09) |
| clock trees, routing, routed hold repair stage, GDS with seal ring and fill | closed (runs r10, r13) |
| DC electromigration check of our own | closed (`make check-em`) |
| hand-off views, pad list, tester map | closed: `make views`, read back by the router and the timer (doc/integration.rst) |
| full sign-off by `make signoff` from a clean checkout | closed: SIGNOFF PASS, run r13 (1c180e1) |

Open, and known weaknesses:

- DS2 framing on payload that copies the F bits (design review R3-2): run
  `ds2_mimic` still fails, and stands in `signoff/pending`. 9 of 63 hunts went in frame on such payload for
  up to 225 us and sent it on the bus, and the true frame took up to 15 ms.
- Findings C-1 to C-5 of the collision review are described, not fixed. The
  most serious, C-1, is that a full elastic store on a word boundary reads as
  empty, so a channel counts at most one slip in a long bus reset.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`).
- The electromigration check rates the supply pads by their own metal
  (70 mA), since the kit states no rating, and derates the LEF's limits to
  125 C by our own factor of 0.5; both are assumptions stated in
  doc/plan.rst.
- The router's repair on extracted wires runs without its slew and load
  step, which stopped with an internal error (tools/README.rst).
- About 45 reset tree nets are flagged by the router as exposed to
  crosstalk (run r09); no sign-off check covers noise.
- Mutants that no test can kill are listed with their reasons in
  doc/plan.rst, Verification. The top-level bench takes about 41 s in
  sign-off, just over the 40 s that keeps mutants and gate simulation
  quick.
- The timing models in the views are estimates (exceptions on internal
  pins are not carried), and every MBIST figure rests on behavioural SRAM
  models.
- The RTL was frozen at e7cae22; the M12 framer changed after it (commit
  4897cdc) for the failing runs ds2_random and ds2_mimic.

## Building and testing

The test command, which CI runs, is

    bash scripts/ci.sh

It runs the model's tests, the unit benches, the bench runs of `design.json`
and the DS2 framing run on random payload in the four-state simulator with
the mapper's bound checker (`scripts/bench_sim.py`), the sign-off command on
the sources (lock, design, bench, coverage, mutants), the checks of the pad
table and of the bench on a register file that must fail run collide, the
flow from synthesis through detailed placement with the floorplan check and
early sign-off, the equivalence check of the placed netlist, and the
project's own checks of that netlist: a scan shift simulation through every
chain, a four-state simulation in which no control output or SRAM enable is
unknown after reset, and the check that no test or BIST cell sits between
an SRAM's functional pins and their registers. CI starts from an empty
`build/` in a fresh checkout. From empty it took 12 min 9 s with
`THREADS=4` beside a `make signoff` run (commit 704f595, 12 of 12 steps
passed), and 9 min 23 s with `THREADS=6` on its own (commit 20cdf2e); the
sign-off groups on the sources, mostly mutants, take 7 of those minutes.

`make signoff` rebuilds the chip from a clean checkout to the merged GDS
with seal ring and fill, builds the hand-off views, runs the sign-off
command and then the project's own checks on the routed chip (scan shift,
reset unknowns, SRAM paths, clock skew and electromigration).
`make signoff SIGNOFF_ARGS=--record` also writes the figures to
`runs/signoff.csv`. `make views` builds the views alone into `build/views/`
(see doc/integration.rst, Views). `make layout` stops at the GDS and the
picture.

Runs outside the sign-off list are run by name, because they would take
the sign-off bench past its time limit. CI runs `ds2_random`, and
`ds2_mimic` still ends in BENCH FAIL. Both take `+rounds=N` for more hunts:

    python3 scripts/bench_sim.py +test=ds2_random +rounds=20
    python3 scripts/bench_sim.py --expect-fail +test=ds2_mimic

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD for pictures, Verilator,
Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. A working
checkout may link `build/` to a cache folder by hand; the link is never
committed.
