r27: reset nets at risk from their neighbours
=============================================

A glitch on an asynchronous clear loses state, and the router's repair had
warned of reset nets that switching neighbours could flip (up to 0.73 of the
supply on ``port_rst0_tree_root_net`` in r09, after global routing). We
measured the reset nets of release 1.3 at every stage with one script, then
gave them a spacing rule and measured 1.4 the same way.

Measure
-------

``make reset-report`` (``scripts/reset_nets.tcl``) finds every net that
reaches an asynchronous clear pin through repeaters, the test bypass muxes or
the soft reset gates, back to its synchroniser, soft reset register or pad.
The ``scan_en`` and ``test_mode`` trees are left out. Before routing, the
figure is the repair's own: it counts the nets that neighbours could flip
and names only the worst, with the share of the supply that it may move, so
the table gives that count and net. After detailed routing the repair runs
with its design step skipped and prints no warning, so a net is judged on
its extracted wires instead: its coupling capacitance over its wire and pin
capacitance, with its worst neighbour. A net is at risk from a share of 0.5.

The threshold comes from ``make reset-glitch``, an ngspice run of the kit's
``sg13g2_sdfrbpq_1`` at the fast corner (-40 C, 1.32 V). A triangular dip on
RESET_B clears the flop from these depths:

=========  ==============================
dip width  depth that clears (of supply)
=========  ==============================
10 ns      0.55
1 ns       0.70
0.5 ns     0.80
0.2 ns     1.00
=========  ==============================

The typical and slow corners need 0.65 and 0.6 for the 10 ns dip. A coupled
dip lasts about as long as the aggressor's edge, well under 1 ns, so a share
of 0.5 leaves margin even against a full-swing neighbour. The share is
pessimistic, since it assumes every neighbour switches at once against a
victim that its driver does not hold. The measure fails on a final stage
without its extraction and on an extraction with a line it cannot read
(``make check-reset-case``).

Release 1.3
-----------

The routed 1.3 layout is the ECO's final database (``build/eco/final`` at
commit 54a4b12). The stages before it are those of 1.2, which the ECO kept.

=======  ==========  =======  =========  ================================
stage    reset nets  at risk  worst      net
=======  ==========  =======  =========  ================================
dplace   2,005       73       0.75       ``rclk_rst2_tree_wire_18_net``
cts      2,043       73       0.75       ``rclk_rst2_tree_wire_18_net``
groute   2,056       62       1.00       ``test_mode_tree_inverter_net``
droute   2,067       14       0.724      ``net9674``
final    2,074       14       0.724      ``net9674``
=======  ==========  =======  =========  ================================

On the extracted 1.3 layout the repair counted 98 nets ahead of set or reset
pins and printed no warning of remaining ones, so a measure that read its
warning would have shown none. The worst net, ``net9674``, carries 29.5 fF of
its 40.7 fF as coupling, 13.4 fF of it to one neighbour. 52 nets have a
share of 0.4 or more. The repair's figure at global route names a net of the
``test_mode`` tree, which the repair counts with the reset nets.

Spacing rule
------------

``flow/reset_rule.tcl`` gives every reset net a non-default rule of twice the
spacing on Metal2 to Metal5 (width unchanged) before global routing, and the
nets that later repairs add take it over. Shields would put supply wires on
the signal layers, which the specification keeps for signals. The repairs
after global routing ran with the rule in place and stopped on neither
ODB-0445 nor GRT-0183, so the rule stays on through them.

Release 1.4, RTL of commit 0d9542b with the rule and the clk tree of 1.3
(``make final``, then ``make reset-report``):

=======  ==========  =======  =========  ================================
stage    reset nets  at risk  worst      net
=======  ==========  =======  =========  ================================
dplace   2,016       78       0.75       ``aclk_out_rst_tree_root_net``
cts      2,055       78       0.75       ``aclk_out_rst_tree_root_net``
groute   2,059       76       0.83       ``_008936_``
droute   2,071       1        0.533      ``net2609``
final    2,073       1        0.533      ``net2609``
=======  ==========  =======  =========  ================================

All 2,073 reset nets carry the rule at final. Nets with a share of 0.4 or
more fall from 52 to 10, and of 0.3 or more from 130 to 55. The one net left,
``net2609``, joins two repeaters of a reset tree (7.0 of 13.1 fF coupling,
3.4 fF to its worst neighbour). At global route the repair's count rose from
62 to 76, because it does not see the rule and counts the ``test_mode``
tree, so it is no gauge of the rule. The flow's timing on this layout:
setup +0.43 ns slow, hold +0.12 ns fast.

A trial on the 1.2 netlist from the 1.2 clock tree stage gave 2 nets at risk
after routing (worst 0.626, ``core_rst_tree_wire_22_net``, behind a
``sg13g2_buf_2``), 0 router violations after 2,110 in the first pass,
global route overflow 24 tracks on 17 edges against 4 on 4 without the rule,
detailed wire 3,061,082 um against 3,049,214 um, and sign-off's slack and
electrical checks passing at +0.606 ns setup and +0.105 ns hold. The same
stages without the rule reproduced the 1.2 final DEF byte for byte.

Open
----

* The repair flags ``test_mode_tree_inverter_net`` at global route. It lies
  outside the reset nets and gets no rule. A glitch there matters only while
  the two inputs of a bypass mux differ, that is from a reset's assertion to
  the end of its release.
* Only ``sg13g2_sdfrbpq_1`` was simulated for the threshold.
