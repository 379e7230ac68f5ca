r31: clk tree attempts on the 1.4 sources
=========================================

The 1.4 layout misses the revision's aim for the latest clk register arrival:
2.331 ns at the slow corner against 2.0 ns (r28). Its clock path to that
register, ``u_core.g_store[0].u_es_ctrl.capture[7]``, read as the late
launch clock of a path from it on the final extraction, with the derates
taken off (2.331 ns at its clock pin):

====================================  =========  ============
stage                                 load (pF)  delay (ns)
====================================  =========  ============
CLK port and pad (``p2c``)            0.062      0.49
root buffer at the pad (buf_16)       0.173      0.18 + 0.05
centre node (buf_16)                  0.526      0.25 + 0.06
quarter node (buf_16)                 0.248      0.25 + 0.02
cell node (buf_16)                    0.174      0.19 + 0.01
region tap (buf_8)                    0.097      0.18 + 0.01
ungated root (buf_4)                  0.005      0.16
drive buffer (buf_4)                  0.075      0.21 + 0.01
leaf (buf_4)                          0.067      0.26 + 0.01
====================================  =========  ============

The second figure of a stage is its wire. The trunk has 574 group roots
below it (clock gates, their copies and the ungated parts). Under the
kit's fanout limit of 8, four stages from the root buffer reach at most
512 roots, so five trunk stages are the fewest for this root count. An
inverter of the same drive switches 0.06 to 0.10 ns sooner than a buffer at
the slow corner (the kit's slow Liberty, at the loads above), and has 2.6 to
3 times the input capacitance. The three attempts below therefore keep the
structure and change the kind of cell.

Each attempt was built from the 1.4 stages up to detailed placement (the
same content stamps, so only the tree stage and those after it ran again),
with ``make THREADS=4 final clock-tree-report hold-report``, or with ``make
THREADS=4 cts`` where the tree stage already ruled the idea out. Figures are
the flow's own, on the final extraction scaled per corner, as in r28.

=======  ==========================================  ==========  ============  =========  ==========  ============  ========
attempt  change (commit)                             latest,     register      worst      hold cells  SRAM class,   setup,
                                                     slow        skew, slow /  gated      (um2)       least lead    flow
                                                                 fast          group                  (fast)
=======  ==========================================  ==========  ============  =========  ==========  ============  ========
1.4      buffer tree (787a550)                       2.331       0.203 /       0.151      1,838.0     35, 0.229     +0.50
                                                                 0.100
1        inverters at the centre, quarter, cell and  2.276       0.322 /       0.250      5,196.4     202, 0.118    +0.33
         region nodes and at each group's leaves                 0.155
         and drive (6c04bb6)
2        1, with each group's drive sized by the     2.169 at    --            0.149 at   --          --            --
         leaves it drives (f21e10a)                  the tree                  the tree
                                                     stage                     stage
3        inverters in the trunk alone (cecf719)      2.227       0.202 /       0.171      3,329.4     154, 0.173    +0.38
                                                                 0.121
=======  ==========================================  ==========  ============  =========  ==========  ============  ========

1. The inverter tree took 0.06 ns off the latest register and 8,101 um2 off
   the clock cells (47,958.2 um2), and the flow's clock power estimate fell
   from 33.30 to 28.52 mW (activity 0.1). But inverter ends made a group's
   arrival follow its size: at the tree stage, before balancing, groups of
   up to eight registers came at 1.879 ns on average and groups of more
   than 32 at 2.019 ns, against 2.108 and 2.201 ns with buffers, and the 90
   balance pads of the budget could not lift the 168 early groups. The
   register skew rose to 0.322 ns at the slow corner. The SRAM taps, two
   stages from the pad, stayed where they were while the registers that
   launch into them came earlier, so every SRAM port lost 0.07 to 0.11 ns
   of lead at the fast corner and the SRAM inputs took 202 hold buffers
   against 35.
2. Sizing each group's drive by its leaves (``sg13g2_inv_2`` to two,
   ``inv_4`` to five, ``inv_8`` beyond) left the groups at 1.870 to
   2.169 ns after balancing at the tree stage, no closer than the first
   attempt's 1.864 to 2.150. A first variant that also gave half-full leaf
   clusters ``inv_2`` leaves spread one group over 0.149 ns. Not routed.
3. With inverters in the trunk alone the groups kept the spread of 1.4
   (1.968 to 2.165 ns at the tree stage), and the latest clk register came
   at 2.227 ns in func. In shift the SCK tree arrived at 2.324 ns, since its
   tap already hung on the root buffer and had no node left above it. The
   fast-corner register skew rose to 0.121 ns (aim 0.105), the worst gated
   group to 0.171 ns, and the SRAM inputs took 154 hold buffers, their
   ports leading the launching registers by 0.04 to 0.09 ns less than in
   1.4.

None of the three was kept: each broke a met target (register skew) and
raised the hold cells that are already over their aim, and none came
within 0.2 ns of 2.0 ns. The tree returned to the buffer tree of 1.4 in
commit 084a3ae, whose layout stages read the same files as those of the
release.

What limits the latest arrival: the CLK port and pad take 0.49 ns before
the first core cell, five trunk stages are the fewest for 574 roots under
the fanout limit, and each register lies three stages below its root (gate
or ungated root, drive, leaf). An earlier register tree also takes lead
from the SRAM taps, which hang two stages from the pad and so cannot come
much earlier, and their inputs then need hold buffers (finding DR-28). A
shallower trunk needs fewer than about 470 roots (512 less the mux and
spare places), that is fewer clock gates or larger ungated parts, and the
SRAM taps would then have to lose a stage as well. That is left for a
later revision; 1.4 is released with 2.331 ns.

A tighter balance against the group skew
----------------------------------------

The march engine gates spread their registers over 0.151 ns at the slow
corner in 1.4, against the aim of 0.150 ns; two of the four layouts of r28
aimed at it. The balance takes a group as on its aim within 40 ps, so
groups of one gate kind may lie up to 80 ps apart before their own spread.
A third layout set that tolerance to 30 ps (``balance_tolerance`` in
``flow/clock_tree.tcl``, the only change from 787a550), with ``make
THREADS=4 final clock-tree-report hold-report``:

===================================  =================  =================
figure (flow's final extraction)     1.4                tolerance 30 ps
===================================  =================  =================
worst gated group, slow / fast       0.151 / 0.080 ns   0.150 / 0.082 ns
                                     (march engines)    (mapper stages)
register skew, slow / fast           0.203 / 0.100 ns   0.178 / 0.094 ns
latest clk register, func / shift    2.331 / 2.331 ns   2.314 / 2.332 ns
clock cells                          56,059.5 um2       56,104.9 um2
hold cells                           1,838.0 um2        1,955.9 um2
hold buffers: SRAM, scan shift,      35, 15, 75, 39     25, 14, 100, 41
between domains, other shift
setup, hold (flow)                   +0.50, +0.11 ns    +0.50, +0.11 ns
===================================  =================  =================

The worst gated group came 0.1 ps under the aim, by the flow's extraction,
where sign-off's own differs from it by a few picoseconds (the 1.4 march
engines: 0.151 ns on the flow's, 0.154 ns on sign-off's, ``make
clock-tree-report-signoff``). The hold cells rose by 118 um2, and the hold
buffers between domains in shift, whose aim is none, from 75 to 100. The
layout was not kept, and 1.4 is released with the march engines at
0.151 ns.

A third SRAM node against the SRAM lead
---------------------------------------

In 1.4 the ports of es2 and es3 lead the registers that launch into them by
3 to 68 ps less than in 1.3 at the fast corner (r28); their least leads are
at the BIST data inputs, launched by the march engines of those stores. Two
layouts of r28 aimed at the SRAM leads (the memory taps on the centre node,
then the two SRAM nodes at the pad). A third gave the taps of es2 and es3 an
SRAM node of their own, a third ``sg13g2_buf_16`` on the pad's net beside
the other two (``sram_nodes`` in ``flow/clock_tree.tcl``: es2 and es3 moved
from the two nodes to ``clk_trunk_sram_2``, the only change from 787a550),
so that each node drives fewer and shorter wires. ``make THREADS=4 final
clock-tree-report hold-report``:

===================================  =================  =================
figure (flow's final extraction)     1.4                third SRAM node
===================================  =================  =================
least lead, es2 A / B (1.3: 0.420,   0.417 / 0.416 ns   0.432 / 0.445 ns
0.438)
least lead, es3 A / B (1.3: 0.446,   0.378 / 0.384 ns   0.435 / 0.439 ns
0.449)
ports at or above their 1.3 lead     12 of 15           13 of 15
worst gated group, slow / fast       0.151 / 0.080 ns   0.140 / 0.073 ns
register skew, slow / fast           0.203 / 0.100 ns   0.189 / 0.094 ns
latest clk register, slow            2.331 ns           2.360 ns
hold cells                           1,838.0 um2        1,975.9 um2
hold buffers: SRAM, scan shift,      35, 15, 75, 39     24, 19, 89, 43
between domains, other shift
setup, hold (flow)                   +0.50, +0.11 ns    +0.42, +0.11 ns
clock cells, clock power (flow,      56,059.5 um2,      56,059.5 um2,
activity 0.1)                        33.30 mW           33.30 mW
===================================  =================  =================

The es2 ports regained their 1.3 lead and es3 came within 11 ps of it. The
fourth buffer on the pad's net slowed the pad, so every register came about
0.03 ns later, which adds to the SRAM leads and to the latest arrival alike.
The march engines' spread fell to 0.139 ns and the worst gated group is now
the elastic store write gates at 0.140 ns, under the 0.150 ns aim. But the
hold cells rose by 138 um2, and the hold buffers between domains in shift
(aim none) from 75 to 89, on scan links (aim 10) from 15 to 19 and on other
shift captures (aim 33) from 39 to 43; the SRAM class fell from 35 to 24.
The layout also puts a fourth 16x buffer on the Metal1 rails at the CLK pad
that carry 1.4's worst electromigration share (0.83, r29), which no run has
judged. It meets two more targets than 1.4 (the gated group skew and the
SRAM hold class) and is further than 1.4 from five that both miss (the
latest arrival, the hold cells and three hold classes). It was not taken
into the release, which r30 had made on the 1.4 layout, and stands as the
starting point for the next revision's clock work.
