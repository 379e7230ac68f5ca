r04: clock trees, routing and the first full sign-off
======================================================

We carried the placed chip of r03 through the clock trees, hold repair,
global and detailed routing, antenna repair, fill cells and the GDS merge,
and ran the full sign-off on the result. Every stage ran on 8 threads.

==========================================  ========
stage                                       runtime
==========================================  ========
clock trees, setup and hold repair          77 s
global route, antennas, fill cells          about 50 s
detailed route, routed hold repair          65 s
final database and extraction               36 s
GDS merge, seal ring, metal fill            140 s
the same with Activ and GatPoly fill        18 min
full sign-off                               23 min
==========================================  ========

``make layout`` from the floorplan to the GDS without the Activ and GatPoly
fill took 5 min 46 s on 7 threads, and wrote the same DEF and GDS as the
stages run one by one.

Clock trees
-----------

With a buffer distance of 160 um the tree builder made 40 levels on ``clk``
and 5.1 ns of insertion at the slow corner. Without one it made 11 levels,
2,057 buffers and 2.13 to 2.64 ns, so the flow leaves the distance to the
tree builder and keeps leaf clusters at 8 sinks for the kit's fanout limit.
After the tree the DR-1 path (``u_ph`` B_DOUT to A_DIN) had +0.07 ns, so
port A of the phase memory is clocked through three more buffers, 0.33 ns
after port B at the slow corner, as the plan allows. Hold repair then added 1,508 buffers at a
margin of 0.1 ns, which the SRAM inputs need.

Global route
------------

The first global route overflowed by 281 tracks on 123 gcell edges, nearly
all between the north-east corner of ``u_es0`` and the south-west corner of
``u_cnt``. Below Metal5 that 67 um gap is the only way from the band above
the store column to the east band, and the counter memory's pins open into
it::

    [INFO GRT-9010] 123 gcell edges exceed the adjusted capacity by 281 tracks; all have free tracks.
    comment: capacity:22 usage:28 congestion:6
    bbox = (1252.8000, 1720.8000) - (1260.0000, 1728.0000) on Layer -

Smaller capacity cuts over the gap made it worse (677 tracks on 252 edges),
because a region adjustment cuts on top of the layer's. We moved ``u_cnt``
60 um east (``counter_memory_x`` 947.52), which widens the gap to 127 um.
The global route then had 2 tracks of overflow on 2 edges before repair and
none after it.

=========================  =================  ================
figure                     u_cnt at 887.52    u_cnt at 947.52
=========================  =================  ================
overflow (tracks / edges)  281 / 123          0 / 0
tightest gcell area        106%               102%
wire length, global (um)   4,156,351          4,148,510
=========================  =================  ================

Routing
-------

Detailed routing started from 439 violations and ended with none. Antenna
repair put in 4 diodes after global routing, 69 jumpers and 1 diode during
detailed routing, and 1 jumper after the routed repair. On extracted wires the worst hold was +0.064 ns at
the fast corner, under the 0.1 ns margin, so the routed repair added 1,273
hold buffers and routed them with no violation. The router's checker and
``check_antennas`` report nothing.

The router's own extraction counts the pad and bond pad pin metal on every
port net (1.64 pF on ``spi_csn``), which showed port paths up to 4.13 ns
short in its report. Sign-off's extraction does not, and gives the same
paths 1.08 ns (``rst_n``) and 1.14 ns (``spi_csn``) to spare.

Timing
------

Worst slack in ns. Func and mbist read the same. The first two columns are
the router's estimates, the last two sign-off's on extracted wires.

=================  =============  =============  ================  ================
mode, corner       setup (tree)   hold (tree)    setup (sign-off)  hold (sign-off)
=================  =============  =============  ================  ================
func slow          +0.01          +0.23          +0.103            +0.393
func typical       n/a            n/a            +2.595            +0.233
func fast          +3.01          +0.10          +3.431            +0.135
shift slow         +5.91          +0.23          +6.530            +0.393
shift fast         +8.08          +0.10          +8.363            +0.135
=================  =============  =============  ================  ================

TNS is 0 in every scene at both points. Sign-off gives a mean ``clk``
arrival of 2.01 ns at the slow corner, 0.40 ns of clock skew, 0.27 ns of
port skew and 57 ps of clock slew. The worst setup path is DR-1, from
``u_core.u_ph.u_mem`` B_DOUT to ``u_core.u_ph.u_mem/A_DIN[23]``.

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 25 checks passed. Slack, clocks,
electrical, routing, antenna, grid, IR drop (0.46%), LVS, equivalence and
the benches passed. It failed on:

* ``drc``: the global densities of Activ (AFil.g, 35%) and GatPoly (GFil.g,
  15%), and 18 windows of 800 um on Metal2 to Metal5 (M2Fil.h to M5Fil.h,
  25%, 9, 3, 2 and 4 windows).
* ``sdc``: the port delays, read against the pads' pin edge, are shifted by
  the mean clock arrival (``add_mark`` min 3.298 ns against at most 2).
* ``crossings``: 2,231 crossings have no ``[[crossing]]`` entry.
* ``macros``: ``bondpad_70x70`` has no Liberty file or model.
* ``record``: the run was not recorded.

The ``scan_en`` network is the one that placement repair built: every net
drives at most 8 pins, but it is 52 buffers deep rather than a balanced
tree. Shift timing meets with 6.16 ns of setup and 2.08 ns of hold on its
paths in the router's estimate, and no new tree was built in this run.

The GDS of this run had no Activ and GatPoly fill, so the die held 34.65%
Activ and 11.0% GatPoly. The flow now runs the kit's fill for both, which
gives 46.8% and 18.3%. A second run of the drc check alone, on that GDS and
the same DEF, passed AFil.g and GFil.g and still failed the same 18 metal
windows. In the window at x 1,200 and y 800 um, Metal2 covers 13.1% (9.3%
wires, the rest fill). We think the cells' pins and the vias onto them leave
few gaps of the 1.84 um that a 1 um fill square needs. A trial fill of
1 um squares at the least spacing raised that window to 18.5% only, and was
not kept.

The run read a copy of the configuration that adds ``[[macro]]`` entries for
``sg13g2_io`` and ``bondpad_70x70`` and sets ``[decks] extra_rules =
false``, because without the pad LEFs the layout could not be read. The
kit's extra DRC rules were therefore not run.
