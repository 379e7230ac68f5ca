r37: the 1.6 RTL, area recovery and the freeze
===============================================

Release 1.6 takes standard-cell area out of release 1.5 (b2455c7) without
removing a function, so that the 56% rule draws a smaller core and die. The
changes answer the area record of 1.5 (r36) and are listed with their
hazards in the plan (Area and outline, Area recovery in release 1.6). Each
was one commit and was measured alone on the 1.5 RTL in synthesis
(standard cells without pads and SRAMs, 868,572 um² and 11,447 registers in
1.5):

=============================================================  ==========  =========  ========
change                                                         registers   um²        commit
=============================================================  ==========  =========  ========
packer write queues keep the store channel only                -768        -48,846    0ae3d55
fill and write pointer widths from ES_DEPTH (8 and 4 bits)     -230        -24,183    8c27621
store channel in the events and the smoother's queues          -162        -11,229    49b3220
fetch pipeline carries the count                               -102        -6,827     a884251
slip channel from the store channel, one-bit held type         -48         -1,841     c28d3ca
one march sequencer, pin registers per memory                  -494        -32,996    9d182f7
synthesis at high effort                                       0           -9,594     dd42ed2
62 spare registers (DR-38)                                     -8          -392       f8cfcae
a clock gate for each memory's BIST pin registers              0           +210       e155331
=============================================================  ==========  =========  ========

The RTL is frozen at e155331. Its synthesis has 9,635 registers (-1,812)
and 37,038 logic cells (43,028 in 1.5). The floorplan check of the CI flow
on the new outline reads::

    start utilisation 56.20% (scan netlist 891634 um2, SRAMs 490878 um2)
    scan chains [1205, 1204, 1205, 1204, 1204, 1205, 1204, 1204]
    check_floorplan: PASS

against a scan netlist of 1,045,563 um² in 1.5, 14.7% less. The target was
10%.

Outline and spare registers
---------------------------

The outline was drawn from the candidate netlist before the freeze (DR-38).
The scan stage on the 1.5 outline gave 892,258 um² for the integrated RTL
with 70 spare registers, which the rule turns into 3,429 sites at 397 rows.
``make spare-grid`` found 62 grid points on cores of 1,644.00 and
1,645.92 um, since the column at x 1,681 leaves the core. With 62 spare
registers the scan netlist fell to 891,400 um², and the rule gave 3,427
sites. The core is drawn at 3,415 sites, 56.2%, so that synthesis noise of a
few hundred um² keeps the start inside the 56.0 to 56.5% that the floorplan
check now holds, and the spare step still finds 62 points there. The last
RTL change (the pin gates, e155331) took the start from 56.19 to 56.20%.

Checks on the RTL
-----------------

* Unit benches, ``bash tests/unit/run.sh``: 11 passed, with the new packer
  bench (6 cases, 3,999 words, the store held back 82 cycles, and a 90-cycle
  hold that fires ``word_held``), the store bench built for stores 0, 3 and 5 with every fetch count, the
  pointer wrap and the slips of every store channel, the smoother bench
  with 63 pairs of a decision and an event of one channel, and the march
  bench with 183 runs (a fault in each memory alone, in all at once, and 19
  mixed runs; done after 4,101 and 2,565 cycles as in 1.5).
* Bench runs in the four-state simulator (``scripts/bench_sim.py``): 12
  passed, 0 failed, with the bound checker of the mapper. The mbist run
  took 4,102 cycles, as in 1.5 (behavioural SRAM models, an estimate).
* Sign-off's own groups at the freeze e155331 (``signoff run --only
  lock,design,bench,coverage,mutants``): lock 3 of 3, design 14 of 14, bench
  20 of 20 (the runs take 194 s in all against the advised 40 s), coverage
  99.02% of lines and 97.67% of branches, mutants 26 of 30 and 17 of 20
  (bars 26 and 14). After the first rewritten units (packer and march, at
  b312e7a) the mutants caught 27 of 30 and 17 of 20, as in 1.5.
* The bench's runs, seeds and flags are held equal to b2455c7's by the
  floorplan check (DR-40), and ``signoff lock`` on a clean clone of b2455c7
  gave LOCK PASS (0 of 6 locked files changed). On 787a550 (1.4) it gives
  LOCK FAIL, since the locked bench is that of 1.5.

The survivors of the draw at the freeze lie in smoother_update
(``avg_filtered[15]`` stuck at 0), sync_2ff of the request FIFO, test_ctrl's
scan select and ds2_demux (three), the units of the survivors of 1.5, and
one is new, in a rewritten unit: ``head_match[4]`` inverted in the
smoother's bypass compare. The locked bench does not see a wrong bypass of
store 4, since it checks the bus and the counts and not the smoother's
decisions. The smoother's assertion ``bypass_same_chan`` catches that
mutant in the bench runs of the simulator, which keep assertions, while the
sign-off draw reads the RTL without them. With the mutant written into a
copy of the RTL, the workload run (``scripts/bench_sim.py +test=workload``)
printed BENCH PASS with 0 errors of its own and failed on that assertion.
With the fill at 8 bits the accumulator stays below 4,096, so
``avg_filtered[15]`` is 0 in every run and that mutant cannot be caught.

Unit proofs against 1.5
-----------------------

``make unit-equivalence`` at acbb5f2 (the RTL of e155331 differs only in
mbist_march, which is a box) proves every unit that 1.6 leaves alone against
b2455c7, registers paired, at the parameters of the elaborated chip:

===================  ====  =======  =======
unit                 exit  outputs  paired
===================  ====  =======  =======
haramosh             0     13       0
add_if_fifo.req      0     45       196
add_if_fifo.byt      0     57       245
clk_rst              0     17       26
cnt_ctrl             0     83       365
ds2_demux            0     9        77
ds3_framer           0     15       61
ds3_rx               0     3        45
mbist_ctrl           0     31       34
regs                 0     174      294
smoother_queue.ev    0     17       132
smoother_queue.dec   0     9        68
vt_mapper            0     85       free
add_if               0     32       556
spi_slave            0     50       135
sram_cnt             0     32       0
sram_es              0     32       0
sram_ph              0     64       0
test_ctrl            0     8        0
bad.add_if_fifo.req  1     45       -
===================  ====  =======  =======

The bad case changes the last AND gate of the first unit that the change
leaves alone into an OR, and ends at exit 1 with a difference named. The
byte FIFO is 26 bits wide in the chip; the table of 1.5 held 29.

Not proved, and why:

* The core. With the changed units as boxes its proof ends undecided ("box
  u_smoother has no partner of its type and pins"), because the core wires
  the stores, the smoother and the shared march with new widths and
  instances. It is in the change list, so the target leaves it out. The
  benches cover its wiring.
* vt_mapper reads past the end of three of its arrays, where the RTL gives
  x. Its proof passes with free registers (mode replace, an x of the
  reference lets any value pass), not with registers paired.
* spare_flops has no output to compare.

Findings and weaknesses
-----------------------

* The sign-off mutants are drawn in the RTL as the synthesis front end
  reads it, without assertions, so the new assertions of ds1_pack
  (``word_held``, ``word_taken``), smoother (``picked_chan``,
  ``bypass_same_chan``) and mbist_march (``copies_agree``) catch faults in
  the unit benches and the bench runs in the simulator only.
* A held write type stuck at 0 in es_ctrl passes all 12 bench runs; the
  store unit bench catches it. 1.5's ``held_type`` had the same gap.
* The packer's bound rests on RCLK within 20 ppm and one DS3 bit of jitter
  at the input FIFO. The workload run never queues a word behind another
  (longest wait 4 cycles), so only the unit bench and the derivation reach
  the bound.
* The fetch count registers of the six stores equal each other, because all
  stores see one fetch count (80 registers); sharing them needs wiring
  across the column and was left.
