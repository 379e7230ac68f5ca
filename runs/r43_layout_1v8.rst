r43: the 1.8 layout and the kit's extra DRC rules
================================================

Release 1.8 changes one unit. Each port's ``ds3_oof`` now reaches its seven
DS2 demultiplexers, whose gate opens while it is high and whose seven
frame-deciding registers then take their reset values (commits 5c1c108 and
f6c02b9). The chip was laid out again from that RTL in the 1.6 outline,
pad ring, macro places and power grid, with the flow of 1.7 and the
corrected die-margin note (8c65927), in a clean clone at f6c02b9 with
``make THREADS=8 layout views``: DEF sha256 13488fd7…, GDS dd7b4638….
Later commits change no input of the layout, and run r44 judged this
database.

Layout
------

The first full-clear version of the change (5c1c108) held all 70 state bits
at reset, about 1,500 more cells, where the outline leaves about 4,700 um²
of cell area before the start utilisation leaves its window. The layout was
stopped at synthesis and the change cut to the seven registers that decide
the frame (f6c02b9).

============================  ==============  ==============
figure                        1.6 (r38, r41)  1.8
============================  ==============  ==============
logic cells (synthesis)       37,038          37,213
synthesis cells               38,726          38,768
registers                     9,635           9,635
scan netlist                  891,634 um²     893,151 um²
start utilisation             56.20%          56.26%
after placement               58.0%           58.1%
global route overflow         54 on 46 edges  188 on 76 edges
router violations             0               0
hold cells with clock taps    1,292 um²       1,706 um²
placed cell area              985,896 um²     997,419 um²
wire length                   2,810,420 um    2,846,865 um
setup, slow (sign-off)        +0.455 ns       +0.398 ns
hold, fast (sign-off)         +0.065 ns       +0.046 ns
============================  ==============  ==============

The floorplan check passes with the start utilisation inside 56.0 to
56.5%. The routed hold repair took 135 buffers against 70: 20 at the SRAMs
(1.6: 27), 65 on shift-mode captures between domains (16), 44 on other
shift captures (25), 4 on scan links (1) and 2 others (1). We did not find
the cause of the rise in shift mode. The hold cells stay under the 1,838
um² of 1.4. The global route has more overflow than 1.6's, all of it cleared by
detailed routing, which ends with no violation and no antenna fault. The
sign-off command's timing and layout groups were run on this database
before the bench was final, each with its own folder::

    signoff run signoff/haramosh.toml --only slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics
    SIGNOFF PARTIAL haramosh (not signed off): 8 passed
    signoff run signoff/haramosh.toml --only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs
    SIGNOFF PARTIAL haramosh (not signed off): 12 passed

Extra DRC rules
---------------

The extra-rule configuration ran on this GDS with its own folder
(``signoff run signoff/extra_drc.toml --only drc -j 6``) and passed in
2,433 s::

    PASS  drc          3 of 3 items passed, 2433 s
        note: not counted: 951 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

=================  =======  =============================================
part               markers  time
=================  =======  =============================================
density            0        730 s
wells              0        302 s
front end          0        341 s
back end           951      482 s, Pad.fR: M2 583, TM2 112, 64 each on
                            M3, M4, M5 and TM1
maximal, 6 parts   0        399 to 2,177 s, Pad.d, Pad.dR and Pad.d1R
                            among them
=================  =======  =============================================

The markers equal those of r24 on the 1.2 and 1.3 GDS in number and rule,
all where a kit bond pad meets its kit I/O cell, which no change of ours
can reach. None needs a repair.

The command checks the layout with the kit's cells as black boxes, so Pad.d1R
(11.2 um recommended from a pad opening to Activ inside the chip) did not see
the Activ of the I/O cells. We measured it on the full GDS with KLayout's
region checks, Passiv and dfpad against Activ outside EdgeSeal: each of the
64 pad openings lies 8.14 um from Activ of its own I/O cell or the I/O
filler beside it, facing it, and 96 pairs are closer than 11.2 um. The
bond pad abuts its I/O cell as the kit draws them. The opening lies 27.1 um
from the seal ring's Activ, so moving each pad the 3.06 um away from its I/O
cell that Pad.d1R asks for would leave 24.0 um to the seal ring, under
Pad.dR, unless the band and the die grew, and the die already stands at the
specification's die-area limit. This is listed as a weakness of the pad
ring. The same measurement confirms Pad.d and Pad.dR: no opening lies
within 25 um of the seal ring's Activ.

Units left alone
----------------

``make unit-equivalence`` now proves against 1.7 (3d7944c) with
``ds2_demux`` and the core as boxes. The unit table was brought up to the
march and compare parameters of 1.6 and a combinational smoother update
(5a13896), which the boxed 1.6 proof had hidden. 33 proofs pass with 9,635
register bits on each side, and the bad case (one gate of the request FIFO
changed) fails as it must.
