r48: the 1.9 layout with the core rings 5 um apart
==================================================

The 1.8 layout breaks the kit's recommended rule TM2.bR: TopMetal2 lines
keep 5.0 um apart where one of them is wider than 5.0 um and they run side
by side for more than 50.0 um. Its VDD and VSS core rings are 10 um wide
and ran 4 um apart, and on TopMetal2, along the south and north core edges,
they run side by side over the core's whole width. Sign-off passed the 1.8
layout (run r46) with both gaps in its GDS. This run measures the rule on
1.8, tries two ways to part the rings, and lays the chip out again with
the one that keeps the cells and signal wiring of 1.8 (commit e2b8b24).

The 1.8 layout was built from an empty build folder with ``make THREADS=7
layout`` at commit a104f28 in a second checkout, and gave the released DEF
and GDS again byte for byte (DEF sha256 64d9f7d1…, GDS 52284c27…). Each
trial ran ``make layout`` in a checkout of its own, at 6 or 7 threads.

The rule
--------

``signoff/rules/tm2_wide_space.drc`` is the project's own deck for the
rule, and sign-off runs it on the GDS from commit 4d8e598 on. It keeps the
parts of TopMetal2 wider than 5 um (shrunk by 2.5 um and grown back),
outside inductor regions, and reports each gap under 5 um between TopMetal2
and such a part where the two run side by side for more than 50 um, once a
gap. ``make check-wide-space-case`` writes nine cases into one GDS and
holds each to its markers:

=======================  =======  ========================================
case                     markers  shapes
=======================  =======  ========================================
core_ring_4um            1        two 10 um lines 4 um apart over 150 um
core_ring_5um            0        the same 5 um apart
short_run                0        4 um apart over 40 um
run_just_over            1        4 um apart over 50.5 um
wide_and_narrow          1        10 um beside 2 um, 4 um apart
both_5um                 0        two 5 um lines 4 um apart
upright                  1        two upright 10 um lines 3 um apart
in_inductor              0        the first case inside an inductor region
slot_in_one_line         1        a 3 um slot of 110 um inside one line
=======================  =======  ========================================

A first version of the deck without KLayout's transparent option found
only wide_and_narrow of the five: where both lines are wide, each line's
edge lies on its own wide part's edge and shields it. The case check failed
on four cases, and the transparent version passes all nine. A missing GDS
makes the deck and the target fail.

The kit's own deck, run alone on its TopMetal2 table (``run_drc.py --table
topmetal2 --no_feol --no_beol``, recommended rules on), reports only
wide_and_narrow of the five cases, and nothing on the 1.8 GDS.

The two markers of 1.8 are the ring gaps, 4 um high and 1,671.2 um long,
x 345.44 to 2,016.64 um, at y 342.88 to 346.88 um and 1,879.54 to
1,883.54 um. Sign-off's run on 1.8's layout at 4d8e598 (``signoff run
signoff/haramosh.toml --only drc -j 4``, 785 s) names them::

    FAIL  drc          4 of 5 items passed, 785 s
            fail own/tm2_wide_space/TM2.bR: 2 of 'TopMetal2 space beside a
            line wider than 5.0 um over a parallel run of more than 50.0 um
            is at least 5.0 um' at (1181.04, 344.88) in haramosh,
            (1181.04, 1881.54) in haramosh

The upright sides of the rings are on TopMetal1, which has no such rule.

Trials
------

Both trials part the rings by 5 um and keep the gap for the core ring at
50 um, so the die, the core, the rows, the macro places and the pad ring
stay those of 1.8.

1. The inner ring 5 um off the core instead of 6 um, the outer ring in its
   place (not committed). The grid generator then left out the
   easternmost TopMetal1 strap, at x 1,999.44 um, which would have stood
   3.2 um from the inner ring (4.2 um in 1.8), with no message: 33 upright
   straps against 34. The placement and the routing changed too: 84 of
   the 49,205 instances other than fillers and antenna diodes stood
   elsewhere, mostly repair and hold buffers, and the GDS differed from
   1.8's on every layer. ``make THREADS=8 signoff`` on it passed every
   group of the command but faults, whose unit-bench commands could not
   run for want of pytest on the machine (installed since), and the clock
   check read 209.7 ps at the slow corner and 110.9 ps at the fast one
   (1.8: 184.5 and 104.1), setup +0.434 ns and hold +0.053 ns. Not kept.
2. The outer ring 19 um from the pad cells instead of 20 um, the inner ring
   in its place (kept). Every strap stays. The final DEF's components and
   signal nets are those of 1.8 byte for byte; only the supply wiring and
   the supply pins differ.

The change
----------

The rings stand 5 um apart, the inner ring 6 um off the core as before,
and the outer ring 19 um from the pad cells (``flow/config.tcl``, power
grid and die margin). The outer ring moves 1 um outward on each side, and
the TopMetal2 straps, the Metal1 rails that end on it and the straps from
the pads to it end 1 um further out or shorter, with their via stacks on
the ring.

Every stage from the floorplan ran again. The final DEF's COMPONENTS and
NETS sections are byte-equal to 1.8's, so every cell stands where it stood
and every signal wire is as routed in 1.8, the 109 hold buffers included.
The GDS comparison against 1.8's (``scripts/gds_xor.py`` with Metal1 to
TopMetal2 and their vias allowed, 36 s at 4 threads) passes: every base
layer (Activ, GatPoly, Cont, pSD, NWell and the rest) is equal, and only
metal, via and metal fill layers differ, at the ring. 1.9 is therefore a
metal-only revision of 1.8. Final DEF sha256 1d076503…, GDS 1108397d….

================================  ==================  ==================
measurement                       1.8 GDS             1.9 GDS
================================  ==================  ==================
own deck, alone (klayout -b)      2 markers           none
the kit's TopMetal2 table, alone  none (35 s)         none (36 s)
================================  ==================  ==================

Run r49 is the sign-off of this layout.
