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

The current release is 1.9 (commit 99bef21, tag v1.9), a metal-only revision of release
1.8 (c33f0a6). The VDD and VSS core rings of 1.8 ran 4 um apart on
TopMetal2 along the south and north core edges, against the 5 um that the
kit's recommended rule TM2.bR asks beside lines wider than 5 um over a run
of more than 50 um. In 1.9 they stand 5 um apart, the outer ring 1 um
nearer the pads. Every cell and signal wire is that of 1.8, and only
metal, via and fill layers differ, at the rings. The project's own deck
for the rule runs inside sign-off, since sign-off's run of the kit's deck
passed 1.8. The die is 2,362.08 x 2,226.42 um in the 1.6 outline and pad
ring. It is signed off by the release run r50, `make signoff
SIGNOFF_ARGS=--release` from an empty clone of its commit, which rebuilt
the DEF, GDS and views of r49 byte for byte. The picture above is the die; the link
gives the routed chip, whose picture equals 1.8's at its scale.

## Targets and results

Figures of 1.9 from run r49, `make signoff SIGNOFF_ARGS=--record` at commit
e2b8b24, which gave **SIGNOFF PASS** with 30 passed and the project's
checks passing, and from run r48 on the same layout. Timing is sign-off's
on its own extraction, setup at the slow and hold at the fast corner, power
at the typical corner on the workload. The 1.8 column is the previous
release (runs r45 and r46).

| target (specification) | 1.9 | 1.8 |
|---|---|---|
| 140 MHz in func and mbist, 5% OCV, 215/50 ps uncertainty | setup +0.409, hold +0.093 ns (+0.057 in shift) | +0.409, +0.093 ns (+0.057) |
| scan shift at 25 MHz | setup +3.63 ns | +3.63 |
| board timing (10 ns DS3, 25 ns marker and SPI, 12 ns out into 10 pF) | met in every mode and corner | met |
| clk register skew at most 250 ps (release) | 184.5 ps slow, 104.1 ps fast | 184.5, 104.1 ps |
| about 31,000 cells (limit 62,000) | 37,213 logic cells | 37,213 |
| eight SRAMs, MBIST within 5,000 cycles | 4,102 cycles (behavioural models, an estimate) | 4,102 |
| die area at most 5,259,000 um2 | 5,258,982 um2, 56.26% at the start | the same |
| static IR drop 3% per rail, DC electromigration | 0.27%, 0.895 of the derated limit | 0.27%, 0.90 |
| DRC (no waiver), LVS | clean: the kit's deck with density and the project's TM2.bR deck in sign-off, and the kit's extra rules on the released GDS (r49), which add only the 951 Pad.fR markers of the kit's bond pad against its I/O cell, not counted | 2 TM2.bR markers at the core rings (r48); otherwise clean |
| netlist equal to the RTL | routed 1.9 = the RTL of 1.8 and its synthesis | proved |
| mutants 26/30, 14/20 control; coverage 90% | 26/30, 17/20; 99.51% lines, 98.18% branches | the same |
| power (no bar) | 29.67 mW, clock network 12.51 mW | 29.67 mW, 12.51 mW |

The targets of the revision are in doc/releases.rst and runs r48 and r49:
no TM2.bR marker from the project's deck on the released GDS, where 1.8
has two, with the cells, signal wires, timing and power of 1.8 kept and
every base layer of the GDS equal to 1.8's.

## Closed and open

| item | state |
|---|---|
| RTL, unit benches, collisions, resets across crossings | closed |
| C-1 to C-8 | closed in 1.1 to 1.5 and 1.8 |
| TopMetal2 space between the core rings (TM2.bR, `haramosh:drc:rule/TM2.bR` in 1.8) | closed in 1.9: rings 5 um apart, no marker from the project's deck in sign-off (r49); two in 1.8 (r48) |
| DS2 frame across a DS3 loss (C-8) | closed: test ds3_loss and the hold unit bench (r44, r46) |
| clk register skew | closed: 184.5 ps slow, 104.1 ps fast, the trunk's roots placed by regret (r45, r46) |
| kit's extra DRC rules | closed: run on the released GDS, 951 Pad.fR markers only (r49; r45 for 1.8) |
| workload power of 1.8 and 1.9 | open: 29.67 mW, the demultiplexer gates open while a DS3 hunts (r46, r49) |
| Pad.d1R inside the kit's I/O cells | open: 8.14 um against the recommended 11.2 um by our own measurement; the command black-boxes the kit's cells (r43) |
| negative justifications at the top level, loop check | closed: three loop runs (r40, r46) |
| back-to-back events built for every store | open: bypass branch taken by the workload's events, the stale-word fault caught by a coincidence (r40) |
| bus resets at E+1 to E+8 | E+8 in the seed 2 run, the others in the realignment unit bench |
| unloaded antenna diodes, bit 15 of the average | open: four diodes in the 1.8 and 1.9 layouts, listed for a later revision; no unloaded trunk tap is left (r45) |
| `make signoff` of 1.9 | SIGNOFF PASS with the project's checks (r49, e2b8b24) |
| release run of 1.9 from an empty clone, tag v1.9 | closed: SIGNOFF PASS with 31 passed and the project's checks, the same DEF, GDS and views (r50, 99bef21) |
| release run of 1.8 from an empty clone, tag v1.8 | closed: SIGNOFF PASS with 31 passed and the project's checks, the same DEF, GDS and views (r47, c33f0a6) |
| CI within 20 minutes | closed: 12 min 36 s at 99bef21 beside the release run's 10 threads, every step passed. The sign-off sources step, which holds the mutants, takes 597 s of it |

The known weaknesses are listed in doc/releases.rst.

## Building and testing

The test command, which CI runs from an empty `build/` in a fresh checkout, is

    bash scripts/ci.sh

CI runs two lists side by side. One holds the sign-off command on the
sources (lock, design, bench, coverage, mutants). The other runs the model's
tests, the unit benches, the bench runs and the DS2 framing runs in the
four-state simulator, the pad table, area report and bench bad cases, the
cases of the project's TopMetal2 deck, the flow through
detailed placement with the floorplan check and early sign-off, the
equivalence of the placed netlist, and the project's netlist checks (scan
shift, reset unknowns, SRAM paths).

`make signoff` rebuilds the chip from this checkout to its GDS and views,
runs the sign-off command on it (`signoff/haramosh.toml`, with the
project's own deck for the kit's recommended rule TM2.bR,
`signoff/rules/tm2_wide_space.drc`, among its DRC), and then the
project's own checks on the routed netlist: scan shift, reset unknowns, SRAM
paths, clock skew, electromigration and the GDS comparison's bad case.
`SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` applies the release bars. `make frozen` checks the
pin order against the layout of release 1.5, `make views-compare
OLD_VIEWS=DIR` sets the views against an earlier release's, `make
unit-equivalence` proves the units that 1.8 leaves alone against 1.7, `make
spare-grid` counts the spare grid points of candidate outlines, and `make
eco-trial` runs the trial change on spare registers. The trial change names
a pin of the 1.6 netlist, so it runs at commit c584522 and not on 1.8, and
`make frozen` last ran there too (run r38). The extra DRC rules run with
`signoff run signoff/extra_drc.toml --only drc` on a built layout, outside
`make signoff`, in over half an hour.

A release is built from its commit in a clean clone, since the tags are
not in every clone: `git checkout COMMIT`, then `make signoff`. The
sign-off command's lock holds the limits file alone, and the limits hold
the die-area goal at 1.6's outline from commit 67f2328 on. A clean clone of
1.6 (9236315) or of an earlier release (b2455c7, 787a550, 54a4b12,
c4ac77f, 77636e0, 704f595) therefore fails the lock, and its `make signoff`
ends in SIGNOFF FAIL (doc/releases.rst). The 1.6 layout meets the new goal
in run r41, and the 1.8 and 1.9 layouts keep its outline.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD, KLayout (its batch mode
for the project's DRC deck, its Python module for pictures and the GDS), Verilator, Python 3 with pytest, and the
IHP SG13G2 kit in `$PDK_ROOT`. A working checkout may link `build/` to a
cache folder by hand; the link is never committed.
