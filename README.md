# Haramosh-VTM

Haramosh-VTM is a triple DS3-to-VT1.5 transmultiplexer for access line cards,
built as one flat IHP SG13G2 chip with a 64-pad ring, scan and memory BIST.
Three DS3 lines are framed and demultiplexed to 84 DS1s, which pass through
six elastic stores and are mapped asynchronously into the VT1.5s of three
STS-1 SPEs on a byte-wide add telecom bus. A phase smoother sets each
tributary's justification once per 500 us superframe. The core runs at
140 MHz from one clock, with eight SRAMs.

![Placed chip](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking, budgets) and [doc/interface.rst](doc/interface.rst) (ports,
formats, registers, resets). Review findings and the tests that cover them
are in [doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/README.rst).

## Targets and results

The sign-off command gave SIGNOFF PASS on the routed chip of run r04 (run
r07, commit bc848a6: 30 checks passed). Rebuilt by `make signoff` from a
clean checkout with the current constraints, the chip misses hold by 2.8 ps
on one endpoint at the fast corner (run r08), which stands in
`signoff/pending`. Timing is at the slow corner (1.08 V, 125 C) with
5% OCV and 215 ps setup uncertainty, on sign-off's extraction of the routed
chip, unless noted.

| target (specification) | measured | source |
|---|---|---|
| core clock 140 MHz (7.142 ns) in func and mbist | setup +0.103 ns, hold +0.135 ns (r04 layout); rebuilt: setup +0.370 ns, hold -0.003 ns on one endpoint | sign-off slack, r07 and r08 |
| scan shift at 25 MHz | setup +6.53 ns, hold +0.135 ns | sign-off slack, r04 |
| about 31,000 cells (limit 62,000) | 43,673 logic cells at synthesis | run r01 |
| eight SRAMs | six 256x16 stores, 256x32 phase memory, 256x32 counters | netlist |
| core starts at 56% utilisation | 56.0% at the start, 57.9% placed, 60.2% routed | runs r03, r04 |
| die = core + 740 um | 2,532.96 x 2,241.54 um for a 1,792.80 x 1,500.66 um core | run r03 |
| one bus byte every ACLK cycle | 1.000 (`FIGURE bus_bytes_per_aclk`, workload run) | bench, commit d6c7f20 |
| bus byte 4 ACLK after its marker | exactly 4 on every byte checked | bench |
| all eight SRAMs tested within 5,000 cycles | 4,102 cycles, all pass (behavioural SRAM models, an estimate for silicon) | bench run mbist |
| eight scan chains within 5% | 1,373 to 1,374 flops, shift simulation passes | run r03, CI |
| static IR drop 3% per rail | 0.46% | sign-off ir, r04 |
| DC electromigration within the technology limits | at most 0.51 of the limit derated to 125 C (a Metal1 rail), supply pads at most 12.1 of 70 mA | `make check-em` on the r08 layout (doc/plan.rst, Power grid) |
| signals on Metal1 to Metal5 | routed with no violation, no antenna fault | sign-off routing, antenna, r04 |
| LVS | clean | sign-off lvs, r07 |
| DRC | clean, with the kit's extra rules not run | sign-off drc, r07 |
| netlist equal to the RTL | proved on the placed (CI) and routed (sign-off) netlists | CI, sign-off equiv |
| mutants 26 of 30, control 14 of 20 | 26 of 30, control 17 of 20; the survivors are explained in the plan, section Verification | sign-off mutants, 2a0e7be |
| coverage 90% of lines and branches | 98.7% of lines, 97.3% of branches | sign-off coverage |
| power at the workload | 48.6 mW (typical corner) | sign-off power, r04 |

## Closed and open

| item | state |
|---|---|
| specification, interface, design review table | closed |
| reference model and its tests | closed |
| full-size RTL, every unit and all eight SRAMs | closed, frozen at e7cae22 |
| top-level bench (twelve runs, 39 s), unit benches, mutants, coverage | closed |
| mapper reads past array ends (design review R3-1) | closed: never while the value is used, asserted in the four-state bench runs |
| DS2 false frames send payload as traffic (design review R3-2) | closed for random payload: the M12 framer confirms on a second M-frame, `ds2_random` passes in CI; open for payload copying F: `ds2_mimic` fails |
| constraints by mode, port budgets against the clock pins | closed |
| flow through placement, outline from measured area, CI checks | closed |
| clock trees, routing, GDS with seal ring and fill | closed |
| full sign-off | open: PASS on the r04 layout (r07); the rebuilt layout misses hold by 2.8 ps on one endpoint (r08), see `signoff/pending` |
| RTL freeze with the outline derived from it | closed (doc/plan.rst, Area and outline) |
| `make signoff` from a clean checkout | run, 33 minutes, SIGNOFF FAIL on that hold miss and the record (r08) |

The chip is not signed off: the layout that `make signoff` rebuilds from
this checkout misses hold by 2.8 ps on one endpoint (run r08). The kit's
extra DRC rules are left out of every run. The RTL is frozen at commit e7cae22: from then on an
RTL change needs a reason from a report, a review or a failing test, named
in its commit message.

## Building and testing

The test command, which CI runs, is

    bash scripts/ci.sh

It runs the model's tests, the unit benches, the bench runs of `design.json`
and the DS2 framing run on random payload in the four-state simulator with
the mapper's bound checker (`scripts/bench_sim.py`), the sign-off command on the
sources (lock, design, bench, coverage, mutants), the bench on a register file
that must fail run collide (`make check-collide-case`), the flow from synthesis
through detailed placement with the floorplan check and early sign-off, the
equivalence check of the placed netlist, and the project's own checks of
that netlist: a scan shift simulation through every chain, a four-state
simulation in which no control output or SRAM enable is unknown after
reset, and the check that no test or BIST cell sits between an SRAM's
functional pins and their registers. `make flow-ci` runs the flow part
alone; results go to `build/`, which may be a link to a cache folder.

Runs outside the sign-off list are run by name, because they would take
the sign-off bench past its time limit. CI runs `ds2_random`, and
`ds2_mimic` still ends in BENCH FAIL. Both take `+rounds=N` for more hunts:

    python3 scripts/bench_sim.py +test=ds2_random +rounds=20
    python3 scripts/bench_sim.py --expect-fail +test=ds2_mimic

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD for pictures, Verilator,
Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.
