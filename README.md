# Haramosh-VTM

Haramosh-VTM is a triple DS3-to-VT1.5 transmultiplexer for access line cards,
built as one flat IHP SG13G2 chip with a 64-pad ring, scan and memory BIST.
Three DS3 lines are framed and demultiplexed to 84 DS1s, which pass through
six elastic stores and are mapped asynchronously into the VT1.5s of three
STS-1 SPEs on a byte-wide add telecom bus. A phase smoother sets each
tributary's justification once per 500 us superframe. The core runs at
140 MHz from one clock, with eight SRAMs.

[![Die: SRAMs, pad ring and core](doc/layout_small.png)](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst) (ports, registers, resets,
collisions). Hand-off notes are in [doc/integration.rst](doc/integration.rst),
the releases, their changes and the known weaknesses in
[doc/releases.rst](doc/releases.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/README.rst).

The current release is 1.6 (commit 9236315, tag v1.6), a full-layer revision of release
1.5 (b2455c7) that takes 14.7% of the standard-cell area out without
removing a function and draws a die of 2,362.08 x 2,226.42 um by the 56%
start utilisation rule, 7.4% smaller, with the pad sides and order of 1.5.
It was released by run r39, `make signoff SIGNOFF_ARGS=--release` from an
empty clone of that commit, with SIGNOFF PASS.
The picture above is the die; the link gives the routed chip.

## Targets and results

Figures of 1.6 from run r38, `make signoff SIGNOFF_ARGS=--record` at commit
c584522, which gave **SIGNOFF PASS** with the project's checks passing.
1.5's are from runs r33 and r36. Timing is sign-off's on its own
extraction, setup at the slow and hold at the fast corner, power at the
typical corner on the workload.

| target (specification) | 1.6 | 1.5 |
|---|---|---|
| 140 MHz in func and mbist, 5% OCV, 215/50 ps uncertainty | setup +0.455, hold +0.065 ns | +0.510, +0.045 |
| scan shift at 25 MHz | setup +3.10 ns | +3.30 |
| board timing (10 ns DS3, 25 ns marker and SPI, 12 ns out into 10 pF) | met in every mode and corner | met |
| about 31,000 cells (limit 62,000) | 37,038 logic cells | 43,028 |
| eight SRAMs, MBIST within 5,000 cycles | 4,102 cycles (behavioural models, an estimate) | 4,102 |
| eight chains within 5% | 1,204 to 1,205 | 1,430 to 1,431 |
| start utilisation 56% | 56.20%, die 5,258,982 um2 | 57.1%, 5,677,727 um2 |
| static IR drop 3% per rail | 0.28% | 0.27% |
| DC electromigration | 0.57 of the derated limit | 0.68 |
| DRC (no waiver), LVS | clean | clean |
| netlist equal to the RTL | routed 1.6 = 1.6 RTL and its synthesis | proved |
| mutants 26/30, 14/20 control; coverage 90% | 26/30, 17/20; 99.02% lines, 97.67% branches | 27/30, 17/20; 98.98%, 97.91% |
| power (no bar) | 26.66 mW, clock network 11.15 mW | 27.74, 11.49 mW |
| pad order of 1.5 | 0 changes (frozen check, r38) | |

The targets of the revision are in doc/releases.rst and runs r37 and r38:
scan netlist 891,634 um2 (1.5: 1,045,563), 9,635 registers (11,447), 62
spare clusters each with its register, register skew 195/93 ps, latest
register arrival 2.284 ns, hold cells 1,292 um2.

## Closed and open

| item | state |
|---|---|
| RTL, bench, unit benches, collisions, resets across crossings | closed |
| C-1 to C-7 | closed in 1.1 to 1.5 |
| area recovery, 10% less scan netlist area | closed: 14.7% (r37) |
| outline by the 56% rule, margins at their rules | closed: 56.20% (r37, r38) |
| units that 1.6 leaves alone proved against 1.5 | closed, the core and vt_mapper as listed (r37) |
| 1.6 clock, hold, power, IR and EM targets | closed (r38) |
| workload power at most 27.40 mW | closed: 26.66 mW (r38) |
| logic cell target of 1.4 (41,297) | pending: misstated, from a netlist made without constraints (r26) |
| negative justifications, bus resets at E+1 to E+8 in the bench runs | open: unit bench and model only, the bench is locked |
| hand-off views, pad list, bond wires, tester map | rebuilt for 1.6 (r38) |
| `make signoff` of 1.6 | SIGNOFF PASS (r38, c584522) |
| release run of 1.6 from an empty clone, tag v1.6 | closed: SIGNOFF PASS under the release bars (r39, 9236315) |
| CI within 20 minutes | closed: 13 min 25 s at 9236315, 13 of 13 passed |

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
pin order against the layout of release 1.5, `make views-compare
OLD_VIEWS=DIR` sets the views against an earlier release's, `make
unit-equivalence` proves the units that 1.6 leaves alone against 1.5, `make
spare-grid` counts the spare grid points of candidate outlines, and `make
eco-trial` runs the trial change on spare registers.

A release is built from its commit in a clean clone, since the tags are
not in every clone: `git checkout 9236315` (1.6), `b2455c7` (1.5), `787a550` (1.4),
`54a4b12` (1.3), `c4ac77f` (1.2), `77636e0` (1.1) or `704f595` (1.0), then
`make signoff`. The sign-off command's lock holds the limits and the
top-level bench of 1.5, so it passes on 1.5 and 1.6 and fails on 1.0 to 1.4,
whose bench differs (doc/releases.rst).

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD and KLayout's Python
module for pictures and the GDS, Verilator, Python 3 with pytest, and the
IHP SG13G2 kit in `$PDK_ROOT`. A working checkout may link `build/` to a
cache folder by hand; the link is never committed.
