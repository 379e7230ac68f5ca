r28: the clk trunk of release 1.4, balanced on routed wires
===========================================================

The 1.3 clk tree was balanced on the placement estimate, and every root came
0.07 to 0.15 ns earlier once routed, unevenly (r21), so its 998 balance pads
balanced figures that the routed chip did not have. For 1.4 the trunk is
designed from the floorplan, routed before anything else on a rule of its
own, held while the rest is routed, and the groups below it are balanced on
its extraction. Four layouts were made on the 1.4 RTL (commit 0d9542b and
the scan link bounds of 105814c), each with ``make THREADS=8 final
clock-tree-report hold-report``. The 1.4 layout is the fourth with slew and
load repaired in the routed repair stage as well (commit a0a6966), after
sign-off found two SRAM pins over their slew limit (r29); that repair
resized one cell and added three buffers, and every figure of the clock
tree, hold and reset reports below is the same on both. Figures are
the flow's own, on the final extraction scaled per corner, with the derates
taken off for clock arrivals. The 1.3 figures come from the same scripts on
the 1.3 layout, rebuilt from commit 54a4b12 (1.2 stages, then the ECO), and
its hold report gives 1,671.1 um2 in hold cells, the figure of r24.

Trunk
-----

``flow/clock_tree.tcl`` builds the trunk as an H-tree in the tree stage.
The root buffer (``sg13g2_buf_16``) stands at the CLK pad's core-side pin.
The centre node stands at the medians of the group roots, and four quarter
nodes and sixteen cell nodes lie symmetric about it, at the mean offsets of
their parts, so that the arms fit round the SRAM column (quarter arms 455
and 354 um, cell arms 238 and 173 um). A node on an SRAM or its halo moves to
the nearest side of the halo. Each cell node splits its roots into regions of
at most eight, with an ``sg13g2_buf_8`` region tap at the centre of each: 99
trunk buffers and 77 regions, with the region tap the fifth buffer from the
pad. ``build/flow/cts/trunk.rpt`` gives each tap's region, roots
and way from the pad.

``flow/clock_trunk.tcl`` gives the 25 trunk nets ``clk_trunk_rule`` (twice
the width and twice the spacing), routes them alone on Metal4 and Metal5
with every other net made special for that route, and turns their wiring
into special wiring of the same shapes for every later route. The global
route, the repairs and the detailed route therefore route round it. The
trunk is released to its own wiring for the placement checks and for the
final DEF, and the routed repair keeps it held and takes back any round that
fails the checks. The final stage compares the trunk's wiring with the list
written when it was routed and stops on a difference::

    held 25 trunk nets with 1443 shapes as special wiring
    trunk wiring equals build/flow/cts/trunk_shapes.txt: 1443 shapes on 25 nets

All 25 nets carry the rule in the final DEF. The rule stays on through every
repair but that of the tree stage, where it is taken off and put back.

Balance
-------

The tree stage extracts the routed trunk while nothing else is routed, and
times the groups on that extraction with the global route's parasitics
below the region taps. Each group's mean register arrival at the slow corner
is held against an aim at the 60th percentile of the groups. A group early
or late by more than 40 ps first takes another drive buffer, then moves to
another region tap within 400 um, and only then takes pads of
``sg13g2_buf_4`` behind its root, at most 90 in all. Each step is kept only
for the groups that it brings nearer the aim. The arrival at each root as
balanced is written to ``build/flow/cts/root_arrivals.txt``, and the clock
tree report holds the final extraction against it: every root arrives
0.078 ns later at the slow corner (0.025 ns at the fast corner), and within
24 ps (12 ps) of that common shift. The largest single difference is
0.102 ns. A shift common to all roots leaves the skew as balanced.

In shift mode each test clock mux passes clk. A muxed tree that arrives late
in shift mode takes its tap from the trunk node one level up until none is
late, and early ones get pads at the mux's clk input. In the 1.4 layout the
muxed trees arrive within the clk registers' spread in shift mode: the
latest register in shift is a clk register at 2.331 ns, where 1.3's latest,
behind the SCK mux, came at 2.503 ns.

Four layouts
------------

=====  ==============================================  ============  ===========  =========  =======  ========
run    change                                          hold cells    reg skew     worst      latest   setup,
                                                       (um2)         slow, fast   gated      slow     hold
=====  ==============================================  ============  ===========  =========  =======  ========
1      trunk, hold and balance (a443bcc to 841a63a)    476, 4,527    0.564,       0.534      2.624    +0.52,
                                                                     0.237                            +0.05
2      root beside its drive buffer (e1d0234); phase   301, 3,192    0.209,       0.168      2.317    +0.40,
       and counter memory taps on the centre node                    0.118                            +0.08
3      2, with hold repaired from global routing on    317, 3,005    0.223,       0.185      2.334    +0.40,
       instead of the tree stage, and 100 pads                       0.123                            +0.05
4      root beside its drive buffer, SRAM ports on     186, 1,838    0.203,       0.151      2.331    +0.50,
       two SRAM nodes (2b3e613)                                      0.100                            +0.11
=====  ==============================================  ============  ===========  =========  =======  ========

Hold cells are hold buffers and clock taps with a hold path. The worst gated
group is the largest register spread inside one gate kind at the slow
corner, latest is the latest clk register arrival at the slow corner, and
setup and hold are the flow's final figures at the slow and fast corners.

1. In the first layout the gate of march engine 5 drove 192 um to its drive
   buffer: the part's centre lay inside the SRAM, and the placement of new
   cells out of the halo put the gate below it and the drive buffer above. The gate
   output came with 0.42 ns of slew, and its registers 0.53 ns after the
   rest of their group. SRAM taps on the quarter nodes led the registers
   that launch into them by as little as 0.02 ns at the fast corner
   (phase memory), against an SRAM hold time of 0.37 ns, and the SRAM inputs
   took 259 hold buffers, 212 of them at the phase and counter memories.
2. Each root now stands beside its drive buffer. The phase and counter
   memory taps moved to the centre node, and the SRAM class fell to 89. The
   ports whose taps had found no room on the quarter nodes and climbed to
   the root led by 0.51 ns, the others by 0.19 to 0.24 ns.
3. Repaired on the placement estimate below the trunk, hold took buffers
   that the routed tree did not need (a capture into an RCLK2 synchroniser
   kept 0.31 ns of hold slack behind four). Hold repair was moved to the
   global route, on the parasitics of the balance. The count rose in every
   class but two, so the change was not kept.
4. The SRAM ports hang on two ``sg13g2_buf_16`` SRAM nodes on the pad's net
   beside the root buffer, one for each side of the SRAM column, and each
   tap stands at its port's clock pins, so the node drives the long wire and
   the edge at the pins stays sharp. The SRAM ports are clocked 0.40 to
   0.48 ns after the pad at the fast corner (port A of the phase memory
   0.61 ns, behind its designed delay).

Targets
-------

=====================================  ======================  ======================  ==========
target                                 1.3                     1.4                     state
=====================================  ======================  ======================  ==========
balance pads in the clk tree           998, 14,486.2 um2       90, 1,306.4 um2         met
clock cell area (buffers, inverters,   4,067 cells,            3,125 cells,            met
pads, gates)                           68,999.8 um2            56,059.5 um2 (-12,940)
skew within each gated group, slow     0.162, 0.078 ns         0.151, 0.080 ns         missed
and fast                               (packer words)          (march engines)         slow, by
                                                                                       1.4 ps
clk register skew, slow and fast       0.220, 0.105 ns         0.203, 0.100 ns         met
latest clk register arrival, slow      2.376 ns                2.331 ns                missed
trunk wire on its rule                 none                    25 of 25 nets           met
reset nets at risk after detailed      14 (worst 0.724)        2 (0.501, 0.501)        each with
routing                                                                                its figure
hold buffers by class: SRAM, scan      30, 10, 37, 33          35, 15, 75, 39          missed
shift, between domains in shift,
other shift captures
hold cells with clock taps             1,671.1 um2             1,838.0 um2             missed
logic cells of the synthesis           41,297 (no clock        42,231                  misstated
                                       constraints); 42,269
                                       with them
=====================================  ======================  ======================  ==========

The power, setup and hold targets are judged on sign-off's figures in r29.
The 1.3 count of 70 shift-capture hold buffers is 37 between two muxed
domains and 33 others in the report's classes. SRAM leads at the fast
corner, the least lead over a launching register at each port:

======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
port    cnt A       es0 A/B     es1 A/B     es2 A/B     es3 A/B     es4 A/B     es5 A/B     ph A/B
======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
1.3     0.310       0.313,      0.301,      0.420,      0.446,      0.274,      0.301,      0.190,
                    0.323       0.312       0.438       0.449       0.308       0.310       0.303
1.4     0.431       0.425,      0.424,      0.417,      0.378,      0.365,      0.361,      0.229,
                    0.435       0.439       0.416       0.384       0.361       0.361       0.355
======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Twelve of the fifteen ports keep at least their 1.3 lead. The two ports of
es2 fall short by 3 and 22 ps and those of es3 by 68 and 65 ps. Their clocks
come at 0.43 and 0.45 ns at the fast corner, as early as in 1.3 (0.47 and
0.45 ns), but the registers that launch into them come earlier than in
1.3.

Targets missed and what limits them:

* Latest clk register arrival (2.331 ns, aim 2.0 ns). The pad gives 0.44 ns,
  the five trunk buffers 1.22 ns to the region tap, and the gate, drive
  buffer and leaf 0.51 ns (path to ``g_march_es[5].u_march.element[2]`` in
  the first layout). The trunk's arms over the die cost 0.23 to 0.35 ns a
  stage at the slow corner. None of the four layouts changed the depth of
  the trunk, so this target has had no attempt of its own; fewer stages or
  inverter stages in the trunk are what is left.
* Skew in the march engine gates (0.151 ns at the slow corner). The march
  engines' registers lie on both sides of their SRAMs, and their parts
  straddle the halo. Two of the four layouts aimed at it (1 and 4).
* Hold cells (1,838.0 um2, 75 buffers between domains in shift, 15 on scan
  links). In shift mode the muxed trees now lie within the clk spread, and
  the captures between domains still take 75 buffers, most between the SPI
  request registers on SCK and their clk capture in ``u_regs``, and between
  clk and the RCLK2 synchronisers. Three layouts (2, 3, 4) aimed at the hold
  count; the third, moving the repair, was no gain.
* The logic cell target is misstated: 41,297 is the count of a 1.3 netlist
  made without clock constraints (r26). The 1.4 synthesis has 42,231, fewer
  than the 42,269 of the 1.3 RTL synthesised with its constraints.

Reset nets
----------

``make reset-report`` on the 1.4 layout, with the trunk and the spacing rule
of r27:

=======  ==========  =======  =========  ================================
stage    reset nets  at risk  worst      net
=======  ==========  =======  =========  ================================
dplace   2,016       78       0.75       ``aclk_out_rst_tree_root_net``
cts      2,023       78       0.75       ``aclk_out_rst_tree_root_net``
groute   2,023       78       0.76       ``test_mode_tree_wire_8_net``
droute   2,023       2        0.501      ``net2339``
final    2,027       2        0.501      ``net2339``
=======  ==========  =======  =========  ================================

All 2,027 reset nets carry the rule. The two nets at risk after routing are
``net2339`` (share 0.501, 12.59 of 25.11 fF coupling, 5.33 fF to
``g_store[3].u_es_ctrl.capture[9]``) and ``net2993`` (0.501, 9.71 of
19.38 fF, 3.56 fF to ``u_regs.j1_write[3]``). Both lie at the threshold of
0.5, against a dip of 0.55 of the supply that clears the flop at 10 ns width
(r27).

Scan chains
-----------

The tree stage restitches the chains by clock leaf: eight chains of 1,412 to
1,413 flops, 11,302 in all (1.3: 11,305; the four queue bank bits and
``slip_bank`` are gone and the ACLK output synchroniser adds two). The SPI
MISO flops, which take the falling edge in test mode, now lead chain 7.

Routing
-------

Global route: 161 tracks of overflow on 64 edges, none short of tracks.
Detailed route: 0 violations, 0 antenna violations. ``make trunk-picture``
draws the trunk alone with each region tap's arrival at the slow corner
(doc/clock_tree.png).
