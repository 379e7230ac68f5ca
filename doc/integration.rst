==============================
Haramosh-VTM integration notes
==============================

Haramosh-VTM is a flat IHP SG13G2 chip with one ring of 64 pads: 32 signal
pads and 8 each of VDD, VSS, IOVDD and IOVSS. The core runs on ``clk`` at
140 MHz, beside three DS3 line clocks, the add bus clock and the SPI clock.
The host reaches configuration, status and memory BIST through the SPI port.
Every flop is on one of eight scan chains, and each of the eight SRAMs is
tested by a march through its BIST port, with its own compare and result. What the pins and registers do is specified in
*Haramosh-VTM interface*. These notes give what a board, package and test
engineer need on top of that.

Release 1.9 is a metal-only revision of release 1.8: its core rings stand
5 um apart on TopMetal2, and every cell and signal wire is that of 1.8
(doc/releases.rst, Release 1.9). Release 1.8 is a full-layer revision of
1.7 in the outline, pad sides and pad order of release 1.6, which the
sign-off command's frozen check found unchanged against the final layout of
b2455c7 (run r38). The figures of the die and the pads are those of 1.6,
which 1.8 and 1.9 keep. The chains and the timing are those of the 1.8
layout (run r45), which 1.9 keeps, and the views are those of the 1.9
layout (run r48, ``make signoff`` at commit e2b8b24 in run r49), which
sign-off passed::

    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt, levels, record

The release run r50 built it again from an empty clone of the release
commit 99bef21 (tag v1.9), with the same DEF, GDS and views, and passed
under the release bars::

    SIGNOFF PASS haramosh: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks on the routed netlist (scan shift, reset unknowns,
SRAM paths, clock skew and electromigration) passed in runs r49 and r50.


Die and pads
============

==========================  =============================================
item                        size
==========================  =============================================
die                         2,362.08 x 2,226.42 um (5.26 mm²)
core                        1,639.20 x 1,500.66 um, lower left corner at
                            (361.44, 362.88) um
seal ring band              the outer 61.4 um of each side
bond pads                   70 x 70 um, outer edge 61.40 to 62.02 um from
                            the die edge
pad cells                   80 x 180 um, 131.4 to 311.4 um from the die
                            edge
corner cells                180 x 180 um
bond pad pitch              108 to 109 um (north, south), 100 to 101 um
                            (west, east)
==========================  =============================================

The margin of 361.4 um a side is the 61.4 um seal ring band, the 70 um bond
pads, the 180 um pad cells and a 50 um gap for the core ring (doc/plan.rst,
Die margin). It is rounded up to the site and row grid, which gives
361.44 um in x and 362.88 um in y. Each side has 16 pads, spread evenly
between the corner cells, with a filler between every pair. Pad positions
are rounded to whole microns, which makes the pitch vary by 1 um, and an
east or north pad may stand up to one site further in. Each bond pad lies
outside its pad cell, over the cell's pad pin. Releases 1.0 to 1.5 had a
die of 2,532.96 x 2,241.54 um with a 70 um seal ring band. Every pad keeps
its side and its place in the order of 1.5.

The seal ring is added when the GDS is merged, by the kit's seal ring
script, around the whole die outline. Its inner edge lies 36.4 um from the
die edge, and every bond pad stands 25 um inside it, the kit's recommended
space from a bond pad to the seal ring.

Bond wires
----------

The die now sits in the 64-pad QFN with about 85 um more space on the west
and east sides and 8 um more on the north and south. The table gives each
bond pad centre of 1.5 and 1.6 from the die centre and the plan length of a
wire to the inner end of the lead at the same place on its side. It assumes
a 9 x 9 mm body with 16 leads a side at 0.5 mm pitch, whose inner ends stand
4.1 mm from the package centre, and a centred die. The package drawing and
its bond diagram are not part of this project, so the figures are for
planning. The longest wire grows from 4,208 um to 4,257 um, at the corner
pads. With a 7 x 7 mm body at 0.4 mm pitch (lead ends 3.1 mm from the
centre) the longest wire is 3,019 um (1.5: 2,970 um). ``make bond-wires``
writes the table from the final DEF and that of the 1.5 release.

.. include:: bond_wires.rst

The pad cells abut, and the pad ring carries each of VDD, VSS, IOVDD and
IOVSS round the die as one ring. VDD and VSS feed the core (1.2 V nominal), and
IOVDD and IOVSS the pad drivers and receivers (3.3 V nominal). Sign-off
times the chip at 1.08 V and 3.0 V at 125 C, 1.20 V and 3.3 V at 25 C, and
1.32 V and 3.6 V at -40 C.

Pads are numbered 1 to 64 in the order of the floorplan script:

* west, north to south (1 to 16)
* north, west to east (17 to 32)
* east, north to south (33 to 48)
* south, west to east (49 to 64)

This is also the order of the pad table in *Haramosh-VTM interface*,
section Pads. The pin numbers of the package follow from its bond diagram,
which is not part of this project.

.. figure:: die_pads.png
   :width: 100%

   Die of release 1.6 with the pads numbered and named, drawn from the
   final DEF of run r38 by ``flow/die_picture.py`` (``make die-picture``).
   The seal ring is not in the DEF and is not drawn.


Pad list with board timing
==========================

The table is generated by ``scripts/pad_table.py`` from the pad order of the
floorplan script, the pad cells of the chip top and the three mode
constraints. ``make pad-table`` writes it, and ``make check-pad-table``
fails when it is out of date or when a pad lacks a cell or a port delay.
CI runs that check on every landing.

Times are in ns at the pin, counted from the edge of the named clock at its
own pin, as a board designer sees them. The on-chip clock tree is timed
against these budgets. The entries mean:

* ``rclk0 10.0 / 2.0`` on an input. The pin changes between 2.0 and 10.0 ns
  after the rising clock edge, which are the maximum and minimum input
  delays.
* ``aclk 12.0 / 0.0`` on an output. The pin is valid 12.0 ns after the edge
  (the period less the maximum output delay), and the board's hold
  requirement is 0.0 ns. ``sck fall`` counts from the falling edge, because
  ``spi_miso`` is launched by a falling-edge register.
* ``async, 7.0 on chip``. The pin is not timed to a clock. Its wire to the
  synchroniser, or from its register, is held to the given delay, and it has
  no hold check.
* ``15.0 on chip`` after a port delay. The same bound is kept as well,
  because LOS may change while its line clock is stopped.
* ``clock P ns``. The pin is the source of that clock, with period P.
* ``tied V``. The pin must be held at V in that mode.
* ``masked``. The output is not timed in that mode, and a tester must not
  compare it.

Outputs are timed into 10 pF in every mode, and inputs are driven by a
``sg13g2_buf_4`` model. The 10 pF load lies beyond the output pad's Liberty
capacitance limit of about 2 pF, though the pad's delay tables reach it, and
the sign-off configuration lists that exception. ``spi_csn`` has one more
rule that is not in the table. It falls at least 25 ns before the first
rising SCK edge of a frame (*Haramosh-VTM interface*, section Board timing).
From release 1.3 the add bus outputs change only at ACLK edges, also when a
bus reset or an MBIST run starts. The byte at the one edge that meets the
reset inside its setup window is to be taken as invalid. In 1.2 the outputs
were cleared between edges, and the board timing excluded the start of
either reset.

.. include:: pad_table.rst

In run r21 every output met its budget in every mode and corner, with the
pads timed by each corner's own pad view, and sign-off's slack check met
every port budget again on the 1.4 layout in run r29 (the margins below),
on the 1.6 layout in run r38, on the 1.8 layout in run r46 and on the 1.9
layout in run r49:

=============  =====================================  ========================================
mode           least setup margin                     least output hold margin
=============  =====================================  ========================================
func, mbist    1.33 ns (``irq_n`` against its 7.0 ns  1.98 ns (``add_v1``, fast corner)
               bound, slow corner)
shift          3.81 ns (``irq_n``, slow corner)       2.44 ns (``add_v1``, fast corner)
=============  =====================================  ========================================


Test
====

Scan
----

The three modes are chosen by two pins:

======  =============  ================================  =================
mode    ``test_mode``  ``scan_en``                       ``clk``
======  =============  ================================  =================
func    0              0                                 140 MHz
shift   1              1 to shift, 0 to capture          25 MHz (40 ns)
mbist   0              0                                 140 MHz
======  =============  ================================  =================

``test_mode`` changes only while ``rst_n`` is low, and ``rst_n`` stays high
while shifting and capturing. With ``test_mode`` at 1 every internal clock is
taken from ``clk``, the asynchronous resets follow ``rst_n`` directly, the
CONTROL soft resets have no effect and the SPI frame reset follows
``rst_n``, so ``spi_csn`` can carry scan data. ``scan_en`` at 1 opens every
clock gate and selects the chain outputs onto ``add_data[7:0]``.

In shift every input, scan-ins included, changes between 2 and 10 ns after
the rising edge of ``clk``. Every timed output, scan-outs included, is valid
12 ns after it and is strobed just before the next rising edge. The
chains below are those of the release 1.8 chain report, written when the
chains are restitched by clock leaf after the clock tree (run r45), 9,635
flops in all, the 62 spare registers included. Their pads are those of
release 1.0 and their lengths those of 1.6. The order of the flops follows
the new clock tree, and the SPI MISO flops lead chain 7:

=====  ===================  ====================  ======  ============
chain  scan in (pad)        scan out (pad)        length  shift cycles
=====  ===================  ====================  ======  ============
0      ``ds3_rdata0`` (2)   ``add_data[0]`` (45)  1,205   1,205
1      ``ds3_rdata1`` (9)   ``add_data[1]`` (44)  1,204   1,204
2      ``ds3_rdata2`` (15)  ``add_data[2]`` (43)  1,205   1,205
3      ``ds3_los0`` (3)     ``add_data[3]`` (42)  1,204   1,204
4      ``ds3_los1`` (10)    ``add_data[4]`` (36)  1,204   1,204
5      ``ds3_los2`` (16)    ``add_data[5]`` (35)  1,205   1,205
6      ``spi_csn`` (30)     ``add_data[6]`` (34)  1,204   1,204
7      ``spi_mosi`` (31)    ``add_data[7]`` (33)  1,204   1,203
=====  ===================  ====================  ======  ============

The shift cycles are the cycles from driving a bit on the scan-in to seeing
it on the scan-out. Chain 7 starts with the 32 flops of the SPI MISO shift
register, which take the falling edge of ``clk`` in test mode. The first of
them takes its bit in the cycle that drives it. Chain 7 therefore needs
1,203 cycles for its 1,204 flops. A full load and unload of the longest
chain takes 1,205 cycles, 48.2 us at 25 MHz.

The 62 spare registers (``u_core.u_spares.spare_q[0..61]``, one in each
spare cell cluster) lie on the chains like every other flop. Their data
input is tied low, so a capture loads 0 into each, and nothing reads their
outputs but the next scan input. A later metal-only change that takes one
keeps its place in its chain, so the chain order stands.

``spi_miso`` carries no chain. It is launched on the falling edge, is not
timed in shift, and must be masked. ``add_par``, ``add_pl``, ``add_v1`` and
``irq_n`` come from flops on the chains and are timed in shift like the
scan-outs, but they carry no chain output.

A capture goes as follows:

1. After the last shift cycle, hold ``clk`` and set ``scan_en`` to 0. Its
   path through the scan-out multiplexers to the pads is not timed, and it
   must change only while ``clk`` is held, well before the next strobe.
2. Apply the inputs of the pattern, then one ``clk`` pulse at the shift
   period. The scan flops take their functional inputs and the clock gates
   follow their enables.
3. Hold ``clk``, set ``scan_en`` to 1, and shift the result out while the
   next pattern shifts in.

Because every domain runs on ``clk`` in test mode, the capture paths between
domains are timed at 40 ns in the shift constraints and their hold is
repaired. The project holds no test patterns, and capture has been timed but
not simulated.

Memory BIST
-----------

A run is started by an SPI write of 1 to bit 0 of MBIST (0x005). The write
frame is the 48 bits 0x0005_0000_0001, MSB first (R = 0, address, data). A
start is ignored while a run is in progress. The registers that serve the
run are:

=======  ============  ======  ==========  ================================================
address  register      bits    access      meaning
=======  ============  ======  ==========  ================================================
0x005    MBIST         0       W           1 starts a run
0x005    MBIST         8       R           busy
0x005    MBIST         9       R           done, cleared when the next run starts
0x005    MBIST         23:16   R           fail of each SRAM in the last run, see below
0x006    MBIST_CYCLES  15:0    R           ``clk`` cycles from BIST_EN rising to done
0x002    STATUS        28, 29  R           busy, done
0x003    ALARM         11, 12  RW1C        run finished, run finished with a failing SRAM
0x004    IRQ_ENABLE    11, 12  RW          both set after reset (0x00001800)
=======  ============  ======  ==========  ================================================

The sequencer puts the three DS3 ports and the add bus into reset, holds the
smoother and the counter controller, and waits 4 cycles. It then raises
BIST_EN on all eight SRAMs and, one cycle later, starts the march
sequencers together at the ``clk`` rate. From release 1.6 one sequencer
drives the six stores and the phase memory, each through pin registers of
its own, and the counter memory has its own. Every memory keeps its own
capture, compare and result. When all are done it waits one cycle, drops
BIST_EN, waits one more cycle and releases the resets and holds. The
sequencers run these elements on all 256 words:

* March C- (10N): up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
  up(r0)
* MATS++ (6N): up(w0), up(r0,w1), down(r1,w0,r0)

Data backgrounds are all-0 and all-1 words. Each operation takes its own
cycle, and every read is compared one cycle later from capture registers
at the DOUT pins.

========================  ====================================  ==============================================  ==========  ===========
SRAM                      macro                                 algorithm and ports                             operations  fail bit
========================  ====================================  ==============================================  ==========  ===========
``u_es0`` to ``u_es5``    RM_IHPSG13_2P_256x16_c2_bm_bist       March C- writing on port A, reading on port B,  4,096       16 to 21
                                                                then MATS++ writing on B, reading on A
``u_ph``                  RM_IHPSG13_2P_256x32_c2_bm_bist       as the stores                                   4,096       22
``u_cnt``                 RM_IHPSG13_1P_256x32_c2_bm_bist       March C- on its single port                     2,560       23
========================  ====================================  ==============================================  ==========  ===========

A run takes 4,102 ``clk`` cycles from BIST_EN rising to done, which is 29.3 us
at 140 MHz. That is the 4,096 operations of the two-port memories plus the
start handshake and the read and compare pipeline. The figure was measured
in the bench's run mbist, on the RTL and on the final netlist (r12 for
release 1.0, measured again on the 1.2 RTL and its final netlist in r21, on
the 1.4 netlists in r29 and on the 1.6 RTL with its shared sequencer in
r37), with the kit's behavioural SRAM models, and is an estimate for
silicon. A memory whose compare does not finish ends the run at 65,535
cycles and is reported as failed.

An SRAM passes when MBIST reads done with its fail bit at 0. After a run in
which every SRAM passed, MBIST reads 0x00000200. At the end of a run ALARM
bit 11 is set, and bit 12 too when any SRAM failed. Both are enabled after
reset. ``irq_n`` goes low one ``clk`` cycle later and stays low until the
host writes 1 to both bits (0x00001800 to ALARM). Other alarms can also pull
``irq_n`` low once they are enabled, and the tester reads ALARM or MBIST to
learn the cause. STATUS bit 29 can be polled instead.

MBIST is destructive. It overwrites the six elastic stores, the phase memory
and the counter memory. SPI access and the registers keep working during a
run, and the configuration and the J1 trace are kept. When the resets are
released the ports and the bus come back as after their own resets: the
ports hunt for frame, the channels refill, the bus waits for a marker, and
every COUNT register reads 0. Traffic resumes within about 5.1 ms.

Test results on the final netlist
---------------------------------

* Scan. ``make checks-final`` runs ``scripts/scan_shift_sim.py`` on the r46
  final netlist with its chain report. The simulation shifts a
  pseudo-random pattern through all eight chains at 25 MHz. It compared 300
  or 301 bits at each scan-out with no mismatch, found every flop in its
  place, and ended ``SCAN SHIFT PASS``. It covers shift only.
* MBIST. Sign-off's gate-level simulation (gatesim) runs the bench's run
  mbist on the r46 synthesis and final netlists, four times each, with three
  random seeds and with all state starting at 1. All eight passed and read
  ``MBIST took 4102 cycles``. The run starts MBIST twice, once in traffic and
  once while the first run releases its resets. It then checks that MBIST
  reads done with no fail bit, that ALARM holds bit 11 and not bit 12, and
  that DS1 data flows on all three ports again. The cell models are
  functional, with no back-annotated delays, and the SRAMs are the kit's
  behavioural models.
  No run on the chip netlist injects a memory fault. The unit bench of the
  march sequencer and compare units does that on the RTL, with faulty SRAM
  models.


Views
=====

We hand the chip over as the views below. ``make views`` writes them from the
routed database into ``build/views``, and ``make signoff`` builds them too.
Each view is read back once by a tool that uses it, and the target fails when
a view does not read cleanly or differs from the database. Five bad inputs in
``tests/cases/views_*`` must each fail their read-back on every run. The
figures below come from ``make views`` at commit 704f595 on the r13 layout
(release 1.0). ``make signoff`` built and read back the views of 1.9 in run
r49. Against 1.8's views (``make views-compare``, run r49) the netlists
and constraints are equal, and the GDS, LEF, parasitics and timing models
differ, so the integrator takes those four again.

.. list-table::
   :header-rows: 1
   :widths: 14 26 32 28

   * - View
     - File
     - Made from
     - Good for
   * - Layout
     - ``haramosh.gds``
     - The merged GDS of the ``gds`` target, with the kit's seal ring and
       fill and our own Metal1 to Metal5 fill
     - Mask making and package design. Sign-off's DRC and LVS check this
       file.
   * - Abstract
     - ``haramosh.lef``
     - ``write_abstract_lef`` on the routed database
     - Placing the die in an assembly. It gives the outline
       (2,532.96 x 2,241.54 um), the 32 signal pins at the bond pads, the
       supply pins and blockages. Any figure taken from it is an estimate.
   * - Timing models
     - ``haramosh_slow_1p08V_125C.lib``, ``haramosh_typ_1p20V_25C.lib``,
       ``haramosh_fast_1p32V_m40C.lib``
     - ``write_timing_model`` in one session per corner, from the func
       constraints without their ``set_driving_cell`` lines, with the
       corner's SPEF and propagated clocks
     - Board and system timing at the pins. Every figure from them is an
       estimate.
   * - Netlist
     - ``haramosh.v``
     - ``write_verilog`` without the pad corners, pad fillers and fill cells
     - Gate-level simulation, equivalence checks and flat timing with the
       SPEF. The bond pads stay, because the port nets end on their pins.
   * - Netlist with supplies
     - ``haramosh_pwr.v``
     - ``write_verilog -include_pwr_gnd`` on the same cells
     - LVS and power-aware simulation. Every supply pin is on VDD, VSS,
       IOVDD or IOVSS.
   * - Parasitics
     - ``haramosh_rcmin.spef``, ``haramosh_rcnom.spef``,
       ``haramosh_rcmax.spef``
     - One extraction with the kit's nominal rules and the technology LEF's
       via resistances. The minimum and maximum files scale the capacitance
       unit to 0.88 and 1.12, and resistance is the same in all three.
     - Flat timing, with minimum RC at the fast corner and maximum RC at the
       slow corner.
   * - Constraints
     - ``haramosh_func.sdc``, ``haramosh_shift.sdc``, ``haramosh_mbist.sdc``
     - ``write_sdc`` after reading each mode's own constraints on the netlist
     - Timing the netlist in each mode. The clocks are written as ideal and
       must be set propagated.

Each corner uses the libraries that sign-off reads there: the platform's
standard cells with the kit's pads and SRAMs, the SRAMs' -55 C view standing
in at the fast corner, which has no -40 C view.

================  ===================  ===========================================================
View              Reader               Result
================  ===================  ===========================================================
GDS               KLayout              one top cell of the die's size, 58,413 placed cells of 67
                                       masters as in the database, seal ring and fill present
LEF, netlists     the router           32 signal and 4 supply pins, die and cell counts as in the
                                       database, 116,834 supply pins connected
SPEF              the router           every net with a load is annotated, at each corner
Timing models     the open timer       every output reached, arrivals 6.75 to 32.73 ns slow,
                                       2.93 to 28.37 ns fast
SDC               the open timer       each mode times the netlist exactly as its own constraints
                                       do
================  ===================  ===========================================================

Some limits apply to these views:

- The timing models cannot carry exceptions that end on internal pins, such
  as the bounds on scan data. Timed against the func constraints in a small
  board wrapper, some inputs therefore read a negative slack (worst
  -17.7 ns at the slow corner) where flat timing of the netlist meets the
  same paths. Slack read from the models is an estimate, and flat timing
  with the SPEF decides.
- The parasitics come from the router's extraction, not sign-off's. On the
  r08 layout they carried 3.7% more capacitance and 0.4% less resistance on
  the nets that both annotate. They also annotate the 32 port nets, which
  sign-off leaves out. The metal of the pad and bond pad pins is not counted
  in them.
