# Haramosh-VTM

Haramosh-VTM is a triple DS3-to-VT1.5 transmultiplexer for access line cards,
built as one flat IHP SG13G2 chip with a 64-pad ring, scan and memory BIST.
Three DS3 lines are framed and demultiplexed to 84 DS1s, which pass through
six elastic stores and are mapped asynchronously into the VT1.5s of three
STS-1 SPEs on a byte-wide add telecom bus. A phase smoother sets each
tributary's justification once per 500 us superframe. The core runs at
140 MHz from one clock, with eight SRAMs.

[![Routed chip](doc/layout_small.png)](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst) (ports, registers, resets,
collisions). Hand-off notes are in [doc/integration.rst](doc/integration.rst),
the releases, their changes and the known weaknesses in
[doc/releases.rst](doc/releases.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/README.rst).

The current release is 1.5 (commit b2455c7, tag v1.5), a full-layer
revision of release 1.4 (787a550): C-2 (a realigning marker repeated a
justification) and C-7 (a second marker within ten edges filled the byte
FIFO) fixed in the RTL, and a spare register in each of the 70 spare
clusters, in the pad ring, outline and clk trunk of 1.4. It was released by
run r35, `make signoff SIGNOFF_ARGS=--release` from an empty clone of that
commit.

## Targets and results

Figures of 1.5 from run r33, `make signoff SIGNOFF_ARGS=--record` at commit
f0f6b23, which gave **SIGNOFF PASS** with the project's checks passing.
1.4's are from runs r29 and r30. Timing is sign-off's on its own
extraction, setup at the slow and hold at the fast corner, power at the
typical corner on the workload.

| target (specification) | 1.5 | 1.4 |
|---|---|---|
| 140 MHz in func and mbist, 5% OCV, 215/50 ps uncertainty | setup +0.510, hold +0.045 ns | +0.527, +0.079 |
| scan shift at 25 MHz | setup +3.30 ns | +3.24 |
| board timing (10 ns DS3, 25 ns marker and SPI, 12 ns out into 10 pF) | met in every mode and corner | met |
| about 31,000 cells (limit 62,000) | 43,028 logic cells | 42,231 |
| eight SRAMs, MBIST within 5,000 cycles | 4,102 cycles (behavioural models, an estimate) | 4,102 |
| eight chains within 5% | 1,430 to 1,431 | 1,412 to 1,413 |
| static IR drop 3% per rail | 0.27% | 0.25% |
| DC electromigration | 0.68 of the derated limit | 0.83 |
| DRC (no waiver), LVS | clean | clean |
| netlist equal to the RTL | routed 1.5 = 1.5 RTL and its synthesis | proved |
| mutants 26/30, 14/20 control; coverage 90% | 27/30, 17/20; 98.98% lines, 97.91% branches | 27/30, 17/20; 98.98%, 97.90% |
| power (no bar) | 27.74 mW, clock network 11.49 mW | 26.72, 11.07 mW |
| pins, pin order, outline of 1.4 | 0 changes (frozen check, r33) | |

The targets of the revision are in doc/releases.rst and runs r32 and r33:
no justification repeated at any slot class and frame phase, 70 spare
registers on the chains, hold cells 1,622 um2 (1,838 in 1.4), register
skew 197/101 ps, latest register arrival 2.262 ns (2.331), balance pads 90.

## Closed and open

| item | state |
|---|---|
| RTL, bench, unit benches, collisions, resets across crossings | closed |
| C-1, C-3 to C-6 | closed in 1.1 to 1.4 |
| C-2, C-7 (realigning markers) | closed in 1.5 (r32) |
| spare registers for metal-only changes, trial change | closed (r33, r34) |
| units that the fixes leave alone proved against 1.4 | closed (r32) |
| 1.5 clock targets, hold cells, reset nets, setup | closed (r33) |
| workload power at most 1.3's 27.40 mW | open: 27.74 mW, the spare registers 0.53 mW (r33) |
| root spread 20 ps on sign-off's extraction (DR-27) | open: 28.0 ps slow, 16.1 ps fast (r33) |
| 1.4 aims: latest clk arrival 2.0 ns, group skew 150 ps | open: 2.262 ns, 160 ps (r33) |
| logic cell target of 1.4 (41,297) | pending: misstated, from a netlist made without constraints (r26) |
| hand-off views, pad list, tester map | rebuilt for 1.5 (r33) |
| `make signoff` of 1.5 | SIGNOFF PASS (r33, f0f6b23) |
| release run of 1.5 from an empty clone, tag v1.5 | closed: SIGNOFF PASS under the release bars (r35, b2455c7) |
| CI within 20 minutes | closed: 12 min 7 s at commit b2455c7, 13 of 13 passed |

The known weaknesses are listed in doc/releases.rst.

## Building and testing

The test command, which CI runs from an empty `build/` in a fresh checkout, is

    bash scripts/ci.sh

CI runs two lists side by side. One holds the sign-off command on the
sources (lock, design, bench, coverage, mutants). The other runs the model's
tests, the unit benches, the bench runs and the DS2 framing runs in the
four-state simulator, the pad table and bench bad cases, the flow through
detailed placement with the floorplan check and early sign-off, the
equivalence of the placed netlist, and the project's netlist checks (scan
shift, reset unknowns, SRAM paths).

`make signoff` rebuilds the chip from this checkout to its GDS and views,
runs the sign-off command on it (`signoff/haramosh.toml`), and then the
project's own checks on the routed netlist: scan shift, reset unknowns, SRAM
paths, clock skew, electromigration and the GDS comparison's bad case.
`SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` applies the release bars. `make frozen` checks the
pins and outline against the layout of release 1.4, `make views-compare
OLD_VIEWS=DIR` sets the views against an earlier release's, `make
unit-equivalence` proves the units that 1.5 leaves alone against 1.4, and
`make eco-trial` runs the trial change on spare registers.

A release is built from its commit in a clean clone, since the tags are
not in every clone: `git checkout b2455c7` (1.5), `787a550` (1.4),
`54a4b12` (1.3), `c4ac77f` (1.2), `77636e0` (1.1) or `704f595` (1.0), then
`make signoff`. The sign-off command's lock check holds the limits alone, so
it passes on every release commit.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD and KLayout's Python
module for pictures and the GDS, Verilator, Python 3 with pytest, and the
IHP SG13G2 kit in `$PDK_ROOT`. A working checkout may link `build/` to a
cache folder by hand; the link is never committed.
