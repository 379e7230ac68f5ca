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

The current release is 1.7 (commit 3d7944c, tag v1.7), a bench revision of
release 1.6 (9236315). Its top-level bench drives the smoother's loop in
both directions and judges every justification against what the fill
allows. The new checks found no fault in the 1.6 RTL, so 1.7 is the 1.6
layout, rebuilt with the same DEF and GDS, a die of 2,362.08 x 2,226.42 um.
It was released by run r42, `make signoff SIGNOFF_ARGS=--release` from an
empty clone of that commit, with SIGNOFF PASS.
The picture above is the die; the link gives the routed chip.

## Targets and results

Figures of 1.7 from run r41, `make signoff SIGNOFF_ARGS=--record` at commit
6cf1e77, which gave **SIGNOFF PASS** with the project's checks passing, on
a DEF and GDS equal to 1.6's (r38). Timing is sign-off's on its own
extraction, setup at the slow and hold at the fast corner, power at the
typical corner on the workload.

| target (specification) | 1.7 | 1.6 |
|---|---|---|
| 140 MHz in func and mbist, 5% OCV, 215/50 ps uncertainty | setup +0.455, hold +0.065 ns | same layout |
| scan shift at 25 MHz | setup +3.10 ns | +3.10 |
| board timing (10 ns DS3, 25 ns marker and SPI, 12 ns out into 10 pF) | met in every mode and corner | met |
| about 31,000 cells (limit 62,000) | 37,038 logic cells | 37,038 |
| eight SRAMs, MBIST within 5,000 cycles | 4,102 cycles (behavioural models, an estimate) | 4,102 |
| die area at most 5,259,000 um2 | 5,258,982 um2, 56.20% at the start | the same |
| static IR drop 3% per rail, DC electromigration | 0.28%, 0.57 of the derated limit | 0.28%, 0.57 |
| DRC (no waiver), LVS | clean | clean |
| netlist equal to the RTL | routed 1.6 = 1.6 RTL and its synthesis | proved |
| mutants 26/30, 14/20 control; coverage 90% | 27/30, 17/20; 99.51% lines, 98.17% branches | 26/30, 17/20; 99.02%, 97.67% |
| power (no bar) | 26.44 mW on the shorter workload, clock network 11.14 mW | 26.66, 11.15 mW |

The targets of the revision are in doc/releases.rst and runs r40 and r41:
negative and positive justifications on named tributaries in the three
loop runs, counted on the bus and by SPI with every DS1 bit-exact, the loop
check on every tracked channel, both planted bypass faults caught at the
ports, the twelve runs 237 s in the report (target 250 s) and a second
mutant draw of 26/30 and 15/20.

## Closed and open

| item | state |
|---|---|
| RTL, unit benches, collisions, resets across crossings | closed |
| C-1 to C-7 | closed in 1.1 to 1.5 |
| negative justifications at the top level, loop check | closed: three loop runs (r40, r41) |
| bypass faults caught at the ports, mutants at least 27/30 | closed: both faults, 27/30 and 17/20 (r41) |
| back-to-back events built for every store | open: bypass branch taken by the workload's events, the stale-word fault caught by a coincidence (r40) |
| bus resets at E+1 to E+8 | E+8 in the seed 2 run, the others in the realignment unit bench |
| bench time | closed: 237 s against 194 s plus the loop runs' 56 s (r41) |
| logic cell target of 1.4 (41,297) | closed: 37,038 with constraints (r38, r41); the figure was set from a netlist made without them |
| unloaded trunk tap and inverters, bit 15 of the average | open: kept in the 1.6 layout, listed for the next full-layer revision (r41) |
| `make signoff` of 1.7 | SIGNOFF PASS (r41, 6cf1e77) |
| release run of 1.7 from an empty clone, tag v1.7 | closed: SIGNOFF PASS under the release bars (r42, 3d7944c) |
| CI within 20 minutes | closed: 14 min 14 s at 3d7944c, every step passed |

The known weaknesses are listed in doc/releases.rst.

## Building and testing

The test command, which CI runs from an empty `build/` in a fresh checkout, is

    bash scripts/ci.sh

CI runs two lists side by side. One holds the sign-off command on the
sources (lock, design, bench, coverage, mutants). The other runs the model's
tests, the unit benches, the bench runs and the DS2 framing runs in the
four-state simulator, the pad table, area report and bench bad cases, the flow through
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
not in every clone: `git checkout COMMIT`, then `make signoff`. The
sign-off command's lock holds the limits file alone, and the limits hold
the die-area goal at 1.6's outline from commit 67f2328 on. A clean clone of
1.6 (9236315) or of an earlier release (b2455c7, 787a550, 54a4b12,
c4ac77f, 77636e0, 704f595) therefore fails the lock, and its `make signoff`
ends in SIGNOFF FAIL (doc/releases.rst). The 1.6 layout meets the new goal
in run r41.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD and KLayout's Python
module for pictures and the GDS, Verilator, Python 3 with pytest, and the
IHP SG13G2 kit in `$PDK_ROOT`. A working checkout may link `build/` to a
cache folder by hand; the link is never committed.
