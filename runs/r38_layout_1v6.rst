r38: the 1.6 layout in the new outline, and make signoff
========================================================

The RTL frozen at e155331 (run r37) was laid out in the outline drawn from
its scan netlist: a core of 3,415 x 397 sites (1,639.20 x 1,500.66 um) and a
die of 2,362.08 x 2,226.42 um with the 61.4 um seal ring band. Pad sides and
order are those of 1.5, and the pad positions, macro places, power grid,
clk trunk, spare grid and scan order follow the outline. The flow ran at 8
threads, ``make signoff SIGNOFF_ARGS=--record`` at commit c584522 (the
layout's sources equal to those of b02a2e1) gave::

    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt, levels, record

and the project's checks on the routed netlist passed (scan shift through
the eight chains, reset unknowns, SRAM paths with 124 march pin registers
each in front of one memory, clock skew, electromigration and the GDS
comparison's bad case). ``runs/signoff.csv`` holds the new figures.

Placement and routing
---------------------

Global placement and routing were judged before detailed routing on the
first layout of the new outline (commit 98d5599, the CI flow): start
utilisation 56.19%, 58.0% after placement, the three store channels at
31.2 to 32.0% density, setup +0.17 ns at global route. The global route
ends with 54 tracks of overflow on 46 gcell edges (1.5: 41 on 35), the
tightest area at 111% east of the column near the phase memory, and
detailed routing leaves no violation.

Clock tree
----------

The first layout gave a clk register skew of 0.239/0.120 ns (slow/fast)
against 0.220/0.105 ns. Two causes showed in the reports. The shared march
had one gated tree spanning the store column (139 sinks, latest arrival
2.339 ns), which the RTL change e155331 split into a gate beside each
memory. Then all 90 pads of the balance went to 208 early groups while the
latest groups, the DS2 framers of port 2, stayed about 0.08 ns later on the
routed wires than on the balance's estimate. Three layouts from the clock
tree stage on:

=========================================  ============  ===============  ======  =======
balance                                    skew (ns)     latest (ns)      setup   hold
=========================================  ============  ===============  ======  =======
aim at the 60th percentile, 90 pads        0.239/0.120   2.286            +0.39   +0.10
aim at the 60th percentile, 160 pads       0.223/0.113   2.294            +0.33   +0.09
aim at the 75th percentile, 160 pads       0.219/0.106   2.289            +0.40   +0.09
aim at the 75th percentile, 240 pads       0.195/0.093   2.284            +0.43   +0.10
=========================================  ============  ===============  ======  =======

(flow's final report; the last is kept, commit 3247543). The kept balance
uses all 240 pads on 307 early groups, 240 sg13g2_buf_8 (about 3,480 um²).

Targets against 1.5
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - target
     - 1.5 (r33, r36)
     - 1.6
   * - standard-cell area of the scan netlist, at least 10% less
     - 1,045,563 um²
     - 891,634 um², -14.7%, met
   * - registers
     - 11,447
     - 9,635, each group named in r37, met
   * - die area, the rule's die, at most 5,480,000 um²
     - 5,677,727 um²
     - 5,258,982 um² (-7.4%), equal to the DEF's, met
   * - start utilisation 56.0 to 56.5%
     - 57.1% in the 1.4 outline
     - 56.20%, met
   * - every target of the specification
     - SIGNOFF PASS
     - SIGNOFF PASS, met
   * - setup in func and mbist, slow, at least +0.30 ns
     - +0.510 ns
     - +0.455 ns, the phase memory loop (A_DIN[12]) is the worst path, met
   * - hold at the fast corner, every mode
     - +0.045 ns (shift)
     - +0.092 ns in func and mbist, +0.065 ns in shift, met
   * - workload power at most 27.40 mW, clock network at most 11.49 mW
     - 27.74, 11.49 mW
     - 26.66, 11.15 mW, met
   * - hold cells with clock taps at most 1,838 um²
     - 1,622 um²
     - 1,292 um² (70 buffers, 27 taps), met
   * - clk register skew at most 0.220/0.105 ns, latest arrival at most
       2.331 ns
     - 0.197/0.101, 2.262 ns
     - 0.195/0.093, 2.284 ns, met
   * - trunk wire on its rule, equal to the balance's
     - 25 of 25 nets
     - 25 of 25 nets, 1,507 shapes equal, met
   * - reset nets at risk after detailed routing at most 2
     - 0 (0.450)
     - 1, at 0.504 (net9888), met
   * - static IR drop at most 3%, EM at most 1.0
     - 0.27%, 0.68
     - 0.28%, 0.57, met
   * - MBIST cycles at most 5,000
     - 4,102
     - 4,102 (behavioural models, an estimate), met
   * - eight chains within 5%
     - 1,430 to 1,431
     - 1,204 to 1,205, met
   * - spare clusters, one per grid point, each with its register
     - 70
     - 62, met
   * - pad order and sides, frozen check against b2455c7, no exception
     - n/a
     - pin order 0 changes (``make frozen``), met

Slack by mode and corner (sign-off, ns; 1.5 from run r33 where recorded):

=======  ======================  ======================  ======================
mode     slow setup / hold       typical setup / hold    fast setup / hold
=======  ======================  ======================  ======================
func     +0.455 / +0.327         +2.923 / +0.186         +4.064 / +0.092
shift    +3.104 / +0.281         +6.439 / +0.129         +8.178 / +0.065
mbist    +0.455 / +0.327         +2.923 / +0.186         +4.064 / +0.092
=======  ======================  ======================  ======================

1.5 had +0.510 setup in func and mbist, +3.30 in shift, and +0.074 and
+0.045 ns of hold at the fast corner.

Scan netlist by class (``scripts/area_report.py``), um²:

=================  =========  =======
class              1.5        1.6
=================  =========  =======
scan flops         722,510    607,931
clock gates        9,500      9,809
logic              281,555    245,733
synthesis buffers  16,937     14,815
ties               73         73
spare clusters     14,987     13,274
all                1,045,563  891,634
=================  =========  =======

Other figures, 1.5 against 1.6: routed standard cells 1,145,316 against
985,896 um², utilisation 61.2 against 60.0%, wire 3,068,550 against
2,810,421 um, synthesis cells 44,976 against 38,726, timed endpoints
111,574 against 94,247. Hold cells by class: 27 at the SRAMs, 16 between
domains and 25 shift captures, 1 scan link and 1 other.

Area by unit in the scan netlist (``scripts/area_report.py``, the fan-out
rule of r36), um²:

=============  =========  =======
unit           1.5        1.6
=============  =========  =======
es_ctrl        265,478    239,111
pack           200,496    138,940
demux          151,480    149,746
smoother       104,171    86,290
MBIST engines  75,847     37,427
mapper         60,980     60,412
add_if         53,129     52,702
cnt_ctrl       41,047     39,694
spares         14,988     13,276
=============  =========  =======

The area report stops on the routed 1.6 database, because the trunk tap
``clk_trunk_1_1_1`` drives no load: the balance moved all seven of its
roots to other taps, and the flow leaves the tap in place. It is one
sg13g2_buf_8 on the trunk, timed and passed by sign-off, and is listed as
a weakness.

Shift hold
----------

``make hold-report`` gives the shift hold of every endpoint at the fast
corner on the flow's extraction (``final.shift_hold.rpt``): 38,151
endpoints, worst +0.0589 ns, one below +0.06 ns
(``u_core.u_regs.cmd_wdata[9]/D``), 24 from 0.06 to 0.08 ns, 51 from 0.08 to
0.10 ns and 297 from 0.10 to 0.15 ns. Sign-off's extraction gives +0.065 ns.

Views, frozen check and trial change
------------------------------------

``make frozen`` against the final layout of b2455c7, pin order kept and no
exception: "pass pin_order: 0 changes" (cells added 31,037, removed 37,982).
``make views-compare`` against the views of the 1.5 release run: every view
differs but the shift SDC.

The trial change of tests/cases (``make eco-trial
ECO_TRIAL_FROM=<this build>``, its pin now ``_55678_ A``) took the nearest
free spare register, ``spare_q[57]`` in cluster 57, 129 um from the pin:
timing met in every mode and corner, chains unchanged, scan shift PASS, GDS
XOR equal outside Metal2, Via2 and Metal3, the proof with the register map
at exit 0, the frozen check 12 of 12, and every bad case failing.

Not run or not checked
----------------------

* The release bars (the release run is r39).
* The routed area by unit, for the reason above.
