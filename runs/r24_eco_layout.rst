r24: the 1.3 ECO on the 1.2 layout
==================================

Release 1.3 fixes C-3, C-4, C-5 and C-6 in spare cells, on the metals of the
signed-off 1.2 layout (run r23 gives the triage). The 1.3 RTL is rtl/ with
eco/rtl/*.patch applied, and the checks of the new behaviour are
eco/tests/*.patch. ``make eco-layout`` starts from this checkout's final 1.2
database after checking that its DEF has SHA-256 532bcb7e8ed37f8d..., and
rewires it by the change list ``eco/changes.tcl`` (doc/plan.rst,
Metal-only ECO). The figures below come from ``make signoff
SIGNOFF_ARGS=--record`` at commit a1414e1 (later commits change documents only), which built both layouts and
ran the sign-off command on both configurations side by side.

Before layout
-------------

The sign-off command's mutants ran on the 1.3 RTL with the 1.3 tests
before the layout work (``signoff run signoff/haramosh_eco.toml --only
lock,design,bench,coverage,mutants,faults``): bench 20 of 20, coverage
passed, mutants passed with the same four survivors in the draw of all
modules as 1.2 (smoother average bit 15, request FIFO pointer bit, scan
select, the framer's ``half``) and the framer's ``at_c3`` and ``m_late``
survivors in control logic. Faults gave 9 of 10: on the 1.3 copy the
longest hunt of run ds2_random with the ring fault planted was 2.76 ms,
under its 3 ms bound, where 1.2 reached 3.67 ms. The framer unit bench,
which requires every frame at the model's bit, fails on that fault (``ds2_demux_tb
FAILED on random``), so the 1.3 configuration uses it for this fault.

The ECO
-------

The first layout rerouted every changed net whole. Sign-off's frozen check
then found 8 changes on Metal4 and 4 on Metal5 (Via3 and Via4 of reset tree
nets gone), because the reset trees above level 1 run on Metal4 and Metal5.
The script was changed to keep each changed net's 1.2 wiring, take only the
dead branches on Metal1 to Metal3, and route only new branches (finding
DR-21). The first equivalence check of that layout then failed on one
register::

    fail registers: 1 of 11300 registers' next states differ from the synthesised netlist: u_core.u_cnt_ctrl.swap_pending

Synthesis had built the hold term of ``swap_pending`` from its own copy of
the old swap condition (nand2b ``_066633_`` of ``swap_pending`` and
``_004188_``), apart from the swap net that the change list rewired, so a
pending swap was cleared while counts were queued and the swap was lost.
The change list now also moves that gate's input to the gated swap, and the
check passes.

The final change list:

==============  =====  ===============================  ====================================
change          fix    spare                            pins moved
==============  =====  ===============================  ====================================
los_sync0..2    C-3    inv_2 of clusters 42, 24, 01     RESET_B of ``u_los_sync.meta``, ``.q``
add_out_south   C-4    buf_2 of cluster 31              input of leaf ``aclk_rst_tree_1_0``,
                                                        ``add_data[3]``, ``add_v1``
add_out_north   C-4    buf_2 of cluster 69              ``add_pl``, ``add_par``,
                                                        ``add_data[4..7]``
c5_empty        C-5    nor2_1 of cluster 68             (queue_count != 0, slip_full)
c5_swap         C-5    and2_1 of cluster 68             the four loads of the swap net
c5_pending      C-5    (and2_1 above)                   ``_066633_`` A_N
c5_start_bank   C-5    none                             input of the start_bank inverter
==============  =====  ===============================  ====================================

``build/eco/final/eco.rpt`` gives the rest. The buffers take level-2 core
reset nets with 6 loads (7 after). 30 nets are rerouted: 7 new, 6 that gain
a branch and 18 trimmed, 86 pieces taken and 6 stubs of 1,018 um left on
Metal4 and Metal5 (40 dead ends, all on stubs). 2,788 um of wire is added.
Spares left: 137 inv_2, 68 buf_2, 139 nor2_1, 69 and2_1 and every other
kind. The scratch route held 55,919 nets with 970,309 shapes as fixed
wiring, and the router's rule check of the whole chip, the wiring check and
the antenna check of the changed nets found nothing.

==========  =======  =====
layer       removed  added
==========  =======  =====
Metal1      28       34
Via1        28       34
Metal2      79       330
Via2        21       98
Metal3      33       200
==========  =======  =====

Via3, Metal4, Via4, Metal5 and the top metals carry no change. Sign-off's
frozen check against the 1.2 final DEF passed 11 of 11 items (base layers,
pins, pin order, outline and the frozen metals from Metal4 up, 0 changes),
with cells added, removed and moved 0 and nets_rerouted 30 against the goal
of 30.

GDS
---

``make eco-gds`` streams the 1.3 DEF, takes the seal ring, the kit's fill
cells and the metal fill of Metal4 and Metal5 from the 1.2 GDS, and redoes
the metal fill of Metal1 to Metal3 (2 min 55 s). Rebuilt from the unchanged
1.2 DEF, the same recipe gave a GDS whose XOR with 1.2 is empty on all 57
layer and datatype pairs. ``make check-gds-xor`` on the 1.3 GDS::

    10/0     Metal2.drawing                 350.2390       91   46.2  changed
    10/22    Metal2.filler                  976.4871      350    6.7  changed
    19/0     Via1.drawing                     0.2888        8   20.0  changed
    29/0     Via2.drawing                     4.2959      119   19.6  changed
    30/0     Metal3.drawing                 263.2680       59   26.5  changed
    mask list: Metal2 Via1 Via2 Metal3
    PASS every layer outside the allowed list is equal

Metal1 differs in the DEF only where new vias land on pin metal, so its
mask is equal. The bad case, the 1.2 GDS with one inverter moved by a site,
fails on Activ, GatPoly, Cont and pSD as it must.

Sign-off of both layouts
------------------------

``make signoff SIGNOFF_ARGS=--record`` ran the command on both configurations
side by side (-j 7 each), then the project's checks on both layouts::

    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS haramosh-eco: 31 passed; not applicable: rebuilt, levels, record
    PASS  frozen       11 of 11 items passed, 557 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 3444 s

The ECO's equiv check proves the routed 1.3 netlist equal to the synthesis of
the 1.3 RTL, and its rtl check equal to the 1.3 RTL itself. The 15 figures of
each configuration went to runs/signoff.csv. The project's checks passed on
both layouts: scan shift through every chain of 1.2 on the 1.3 netlist (the
ECO touches no scan connection, so the chains and their order are those of
1.2), reset unknowns on the 1.3 RTL and netlist, SRAM paths, clock skew,
electromigration and the GDS comparison. The bench run mbist takes 4,102
cycles on the 1.3 RTL as on 1.2, and gate simulation runs it on the routed
1.3 netlist.

=====================================  ===========  ===========
figure (sign-off)                      1.2          1.3
=====================================  ===========  ===========
setup, func and mbist, slow            +0.474 ns    +0.474 ns
setup, func, typical / fast            +3.017 / +4.149  same
setup, shift, slow / typ / fast        +3.814 / +6.875 / +8.428  same
hold, func and mbist, slow / typ       +0.247 / +0.163 ns  same
hold, every mode, fast                 +0.098 ns    +0.098 ns
hold, shift, slow / typ                +0.247 / +0.163 ns  same
power, workload, typical               27.400 mW    27.401 mW
clock network power                    11.749 mW    11.750 mW
wire length                            3,049,215 um  3,051,999 um
vias                                   460,850      460,933
IR drop, worst rail                    0.26%        0.26%
electromigration, worst share          0.70 (VSS Metal1)  0.70 (same rail)
clock_skew_ns (shift, slow)            0.449 ns     0.449 ns
logic cells of the synthesis netlist   42,408       41,297
=====================================  ===========  ===========

The 1.3 configuration's synthesis netlist is the synthesis of the 1.3 RTL,
which gives 41,297 logic cells (2,590 buffers) where the 1.2 RTL gives 42,408
(1,940 buffers). The placed chip has the same 56,522 cells in both.

Every clock pin's arrival moves by at most 1.45 ps between the two layouts
in any mode and corner (the ``sink`` lines of sign-off's timing output), and
the nets outside the change list keep their wiring byte for byte, so a path
that no changed net touches moves by at most that much. The paths through
the changed nets, from ``build/eco/final/eco.rpt`` (the flow's timer on
extracted wires, slow setup and fast hold, ns):

============================  =============  =============
net                           1.2 setup/hold  1.3 setup/hold
============================  =============  =============
swap (``_007180_``)           2.196 / 0.295  1.639 / 0.431
``_002848_`` (queue not empty)  1.274 / 0.429  1.298 / 0.484
``core_rst_tree_2_16_net``    3.640 / 0.908  3.469 / 0.957
``core_rst_tree_2_26_net``    3.725 / 0.891  3.636 / 0.918
``aclk_rst_tree_*`` (8 nets)  49.27 to 49.38  49.30 to 49.41
============================  =============  =============

The moved reset pins of the bus output registers are now timed from clk to
ACLK under the 7.142 ns bound of the crossing constraints, with 3.69 to
3.94 ns of slack at the slow corner, and their removal check is a false path
between the clocks. The three LOS nets are constant and have no timed path.

Equivalence against 1.2
-----------------------

``make eco-equivalence-1v2`` ran the equivalence checker on the routed 1.3
netlist against the 1.2 RTL (the step of ``equivalence-release``, scan
enable held at 0, 600 s budget). It ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget
    budget-exhausted: 47555 compare points are not decided: add_data[0], add_data[1], ... add_data[7]

So it neither found the expected differences nor located them. The undecided
points start at the bus outputs, whose clear the ECO moved. The proof that
matters for the release, the routed 1.3 netlist against the 1.3 RTL and its
synthesis, passed in sign-off. A longer budget or a per-unit run against 1.2
was not tried, and this stays open.

Views
-----

``make eco-views-compare`` compares each 1.3 view with 1.2's. The SDC of
every mode is equal. The LEF abstract keeps its size and its 36 pins, and
its routing obstructions on Metal2 and Metal3 follow the new wires (862
lines differ, none in a pin). The Liberty views differ by a few tenths of a
picosecond in some tables (7.20130 against 7.20154 ns on one arc). The
netlists and the SPEF differ, as they must.


Clock skew figure of 1.2
------------------------

Sign-off's ``clock_skew_ns`` of 0.449 ns (1.2, run r21) is the spread of the
arrivals over all 11,305 clock pins in shift mode at the slow corner, read
from the ``sink`` lines of sign-off's timing output for that scene: latest
``u_core.u_spi.miso_shift[14]`` at 2.407 ns (behind the SCK test mux and
the inverter of the falling edge), earliest
``u_core.g_port[2].u_rx.rdata_q`` at 1.958 ns (behind the RCLK2 test mux).
clk alone spreads 0.219 ns in func, and shift spreads 0.266 ns at the
typical and 0.142 ns at the fast corner. The two pins form no timed path,
their chain neighbours meet hold with +0.562 and +0.386 ns, and no limit
applies to the figure. Nothing needs a fix.

Maximal DRC deck
----------------

The kit's DRC deck with its extra rules ran with its own configuration and
folder (``signoff run signoff/extra_drc.toml --only drc -j 3``) on the
rebuilt 1.2 GDS, started at the beginning of the session: PASS in 5,349 s
(1 h 29 min), now run in six parts. The maximal parts gave no marker. The
recommended back-end rules gave the 951 Pad.fR markers of 1.2, which the
command notes and does not count: Pad.fR_M2 583, Pad.fR_TM2 112 and 64 each
on M3, M4, M5 and TM1, all where a kit bond pad meets its kit I/O cell in
the frozen pad ring. No metal-only change can reach them.

The same configuration on the 1.3 GDS (``-D layout=build/eco/final``, its own
folder) passed in 5,490 s (1 h 31 min). Its markers equal those of 1.2 in
every part: none in the maximal and front-end parts, in wells and density,
and the same 951 Pad.fR markers at the same places in the back-end part. No
marker lies on a shape that the GDS comparison shows as changed, so none
needed a fix.

Not run
-------

The unit benches run in Verilator only. The add bus reset bench drives the
MBIST reset directly, and its byte source stands in for the mapper. No
zero-delay run puts a reset inside the setup window of an output register,
so the "either value" case is stated, not simulated.
