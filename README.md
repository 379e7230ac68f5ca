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

The current release is 1.4 (commit 787a550, tag v1.4), a full-layer
revision of release 1.3 (commit 54a4b12): the 1.3 fixes of the collision
findings C-3 to C-6 in the RTL itself, a clk tree on a routed, held H-tree
trunk balanced on its extraction, and reset nets spaced from their
neighbours, in the pad ring and outline of 1.3. It was released by run r30,
`make signoff SIGNOFF_ARGS=--release` from an empty clone of that commit.

## Targets and results

Figures of 1.4 from run r29, `make signoff SIGNOFF_ARGS=--record` at commit
8978e6a, which gave **SIGNOFF PASS** with the project's checks passing; the
release run r30 at 787a550 built the same layout (equal DEF and GDS) and
passed under the release bars.
1.3's are from runs r24 and r25 (54a4b12, SIGNOFF PASS under the release
bars). Timing is sign-off's on its own extraction, setup at the slow and
hold at the fast corner, power at the typical corner on the workload.

| target (specification) | 1.4 | 1.3 |
|---|---|---|
| 140 MHz in func and mbist, 5% OCV, 215/50 ps uncertainty | setup +0.527, hold +0.079 ns | +0.474, +0.098 |
| scan shift at 25 MHz | setup +3.24 ns | +3.81 |
| board timing (10 ns DS3, 25 ns marker and SPI, 12 ns out into 10 pF) | met in every mode and corner | met |
| about 31,000 cells (limit 62,000) | 42,231 logic cells | 42,408 (1.2 netlist) |
| eight SRAMs, MBIST within 5,000 cycles | 4,102 cycles (behavioural models, an estimate) | 4,102 |
| eight chains within 5% | 1,412 to 1,413 | 1,413 to 1,414 |
| static IR drop 3% per rail | 0.25% | 0.26% |
| DC electromigration | 0.83 of the derated limit | 0.70 |
| DRC (no waiver), LVS | clean | clean |
| netlist equal to the RTL | routed 1.4 = 1.4 RTL and its synthesis | proved |
| mutants 26/30, 14/20 control; coverage 90% | 27/30, 17/20; 98.98% lines, 97.90% branches | 27/30, 17/20; 98.98%, 97.90% |
| power (no bar) | 26.72 mW, clock network 11.07 mW | 27.40, 11.75 mW |
| pins, pin order, outline of 1.3 | 0 changes (frozen check against 1.2, which 1.3 kept) | |

The clock targets of 1.4 are in doc/releases.rst and runs r28 and r31:
balance pads 998 to 90, clock cells 12,940 um2 less, register skew 203/100
ps, the trunk held on its rule; the latest register arrival (2.331 ns, aim
2.0), one gate group's skew (151 ps, aim 150) and the hold cells (1,838 um2,
aim 1,671) are missed after three attempts each.

## Closed and open

| item | state |
|---|---|
| RTL, bench, unit benches, collisions, resets across crossings | closed |
| C-1, R3-2 (1.1), power and hold recovery, spares (1.2) | closed |
| C-3, C-4, C-5, C-6 | closed in 1.3 (r23, r24) and in the 1.4 RTL (r26) |
| 1.4 RTL equal to 1.3, bus output clear synchronised in ACLK | closed (r26) |
| 1.4 clk trunk held on its rule, balance on routed wires | closed (r28) |
| reset nets spaced, 2 at the risk threshold after routing | closed (r27, r28) |
| 1.4 latest clk arrival 2.0 ns, march engine group skew, hold cells, SRAM lead at es2 and es3 | open: missed after three attempts each (r28, r31) |
| root arrivals within 20 ps of the balance on sign-off's extraction (DR-27) | open: spread 25.5 ps slow, 13.0 ps fast (r30) |
| logic cell target of 1.4 (41,297) | pending: misstated, from a netlist made without constraints (r26) |
| C-2 (a realigning marker repeats a justification) | open |
| hand-off views, pad list, tester map | rebuilt for 1.4 (r29) |
| `make signoff` of 1.4 | SIGNOFF PASS (r29, 8978e6a) |
| release run of 1.4 from an empty clone, tag v1.4 | closed: SIGNOFF PASS under the release bars (r30, 787a550) |
| CI within 20 minutes | closed: 8 min 5 s at commit d6729f2, 12 of 12 passed |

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
pins and outline against the layout of release 1.2, which 1.3 kept, and
`make views-compare OLD_VIEWS=DIR` sets the views against an earlier
release's. After `make signoff`, `make clock-tree-report-signoff` times the
clock tree on sign-off's own extraction.

A release is built from its commit in a clean clone, since the tags are
not in every clone: `git checkout 787a550` (1.4), `54a4b12` (1.3),
`c4ac77f` (1.2), `77636e0` (1.1) or `704f595` (1.0), then `make signoff`. The sign-off
command's lock check now holds the top-level bench equal to that of 1.3 with
its reset checks, so it fails on the commits of 1.0 to 1.3, and their `make
signoff` ends in SIGNOFF FAIL with the lock as its only failing check
(doc/releases.rst).

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD and KLayout's Python
module for pictures and the GDS, Verilator, Python 3 with pytest, and the
IHP SG13G2 kit in `$PDK_ROOT`. A working checkout may link `build/` to a
cache folder by hand; the link is never committed.
