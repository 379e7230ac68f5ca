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

The current release is 1.3 (commit 54a4b12, tag v1.3), a metal-only ECO of release 1.2
(commit c4ac77f) that fixes the collision findings C-3 to C-6 in spare
cells, with every base layer of 1.2 kept. This branch holds release 1.4 in
progress, a full-layer revision: the 1.3 fixes in the RTL itself, a clk tree
on a routed, matched trunk, and reset nets spaced from their neighbours, in
the pad ring and outline of 1.3.

## Targets and results

Figures from run r24, `make signoff SIGNOFF_ARGS=--record` at commit
a1414e1, which gave **SIGNOFF PASS** on both configurations with the
project's checks passing, and the release run r25 (54a4b12) gave SIGNOFF PASS on both
under the release bars, record included. Timing is sign-off's on
its own extraction, setup at the slow and hold at the fast corner, power at
the typical corner on the workload. 1.2's figures (r21) are beside them.

| target (specification) | 1.3 | 1.2 |
|---|---|---|
| 140 MHz in func and mbist, 5% OCV, 215/50 ps uncertainty | setup +0.474, hold +0.098 ns | +0.474, +0.098 |
| scan shift at 25 MHz | setup +3.81 ns | +3.81 |
| board timing (10 ns DS3, 25 ns marker and SPI, 12 ns out into 10 pF) | met in every mode and corner | met |
| about 31,000 cells (limit 62,000) | 42,408 logic cells, 7 spares rewired, none added | 42,408 |
| eight SRAMs, MBIST within 5,000 cycles | 4,102 cycles (behavioural models, an estimate) | 4,102 |
| eight chains within 5% | 1,413 to 1,414, as 1.2 | same |
| static IR drop 3% per rail | 0.26% | 0.26% |
| DC electromigration | 0.70 of the derated limit | 0.70 |
| DRC (no waiver), LVS | clean; maximal deck: PASS, the same 951 Pad.fR markers as 1.2 in the kit pad ring | clean |
| netlist equal to the RTL | routed 1.3 = 1.3 RTL and its synthesis | proved |
| mutants 26/30, 14/20 control; coverage 90% | 27/30, 17/20; 98.98% lines, 97.90% branches | 27/30, 17/20 |
| power (no bar) | 27.40 mW | 27.40 mW |
| ECO: base layers, pins, outline, Metal4 and up frozen | 0 changes; masks Metal2, Via1, Via2, Metal3; 30 nets rerouted | |


## Closed and open

| item | state |
|---|---|
| RTL, bench, unit benches, collisions, resets across crossings | closed |
| C-1, R3-2 (1.1), power and hold recovery, spares (1.2) | closed |
| C-3, C-4, C-5, C-6 | closed in 1.3 by a metal-only ECO (r23, r24), and in the 1.4 RTL (r26) |
| 1.4 RTL equal to 1.3, bus output clear synchronised in ACLK | closed (r26) |
| C-2 (a realigning marker repeats a justification) | open |
| hand-off views, pad list, tester map | closed for 1.3 |
| 1.4 clk trunk, balance on routed wires, reset net spacing | open, in work |
| the kit's maximal DRC deck | PASS on 1.2 and 1.3, same markers (r24) |
| `make signoff` of 1.3 | SIGNOFF PASS (r24, release run r25) |
| CI within 20 minutes | open: 24 min 44 s on a loaded machine (1.3) |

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
pins and outline against the layout of release 1.2, which 1.3 kept.

A release is built from its commit in a clean clone, since the tags are
not in every clone: `git checkout 54a4b12` (1.3), `c4ac77f` (1.2),
`77636e0` (1.1) or `704f595` (1.0), then `make signoff`. The sign-off
command's lock check now holds the top-level bench equal to that of 1.3 with
its reset checks, so it fails on these four commits, and their `make
signoff` ends in SIGNOFF FAIL with the lock as its only failing check
(doc/releases.rst).

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD and KLayout's Python
module for pictures and the GDS, Verilator, Python 3 with pytest, and the
IHP SG13G2 kit in `$PDK_ROOT`. A working checkout may link `build/` to a
cache folder by hand; the link is never committed.
