r07: metal fill density
=======================

Sign-off's DRC of the r04 GDS failed only on fill density: the global Activ
and GatPoly density (AFil.g, GFil.g) and the 800 um windows of Metal2 to
Metal5 (M2Fil.h to M5Fil.h, at least 25%)::

    fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
    coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

The kit's Activ and GatPoly fill fixed the first two. The short metal windows
were not caused by the SRAMs, the pad ring or a blockage: they cover the
logic of the east band (x 1,200 to 2,000 um), where the routes are thin wires
about 2 um apart. In the window at (1,200, 800) Metal2 wires cover 9.3% and
47.1% of the window lies in gaps at least 1 um wide, but the kit's fill
squares need 4.3 to 4.8 um of free space and its 1 um squares sit on a
2.5 to 3 um pitch, so it added only 3.9 points there.

Our own fill (``flow/metal_fill.py``) puts squares of 2.4 to 2.8 um on two
4 um grids offset by half a pitch, clips a square to a narrow gap instead of
dropping it, and keeps the kit's rules (width at least 1 um, 0.42 um to
wires and to other fill, at most 5 um across, inside the seal ring). It then
measures every window and the die-wide density and fails the build outside
the kit's limits. It takes about a minute on 6 threads.

============  ==================  ==========  =========
layer         worst window        before      after
============  ==================  ==========  =========
Metal2        (1,200, 800)        13.15%      34.81%
Metal3        (1,200, 800)        15.50%      32.98%
Metal4        (1,200, 800)        14.44%      32.88%
Metal5        (1,200, 800)        18.34%      35.52%
============  ==================  ==========  =========

Die-wide density after the fill is 45.4% to 52.9% on Metal1 to Metal5
(limit 60%), and the highest window 58.1% (limit 75%). Sign-off's drc then
passed (3 of 3 items, 680 s), and routing and LVS passed on the same GDS.
The fill width and fill-to-fill spacing rules belong to the kit's extra
rules, which sign-off does not run here; a KLayout script of the same rules
found no marker, and it is not part of the repository. The GDS grew from
116 MB to 190 MB.

Full sign-off
-------------

With the new fill, the whole sign-off ran on the routed chip of r04 and the
GDS of this run (commit bc848a6) in 16 minutes::

    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules were not run, as the configuration states.
