r36: the area record of release 1.5
====================================

This run measures where the area of release 1.5 lies, as the baseline for
the area recovery of revision 1.6. We took the stage databases that run r35
built from an empty clone of b2455c7 and copied synthesis, scan, detailed
placement and the final stage into our own build folder. Their sources equal
b2455c7 in ``rtl/``, ``flow/`` and ``constraints/`` (every hash in their
``inputs.sha`` matches), and the final DEF and GDS have the SHA-256 of r33
and r35 (``5d3477b64cb5ff39...``, ``a13d230b425d11ec...``). No layout was
rebuilt and no RTL was changed.

Three scripts were written for this run and one was reused:

* ``scripts/area_report.py`` reads the synthesis netlist, the DEF of the
  scan, placed and routed stages and the kit's LEF and Liberty files, and
  gives the standard-cell area by class, by unit and by register group.
* ``scripts/sram_busy.py`` binds a probe to the three SRAM wrappers, builds
  it beside the locked bench with the bench's own files and runs the
  bench's workload run. It counts, for every port, the cycles with MEN set
  while BIST_EN is low, the largest count in any window of 1,000 cycles,
  the longest run of busy cycles and the words addressed.
* ``scripts/margins.py`` measures the seal ring, bond pads, pad cells and
  core ring in the 1.5 GDS with KLayout's Python module.
* ``scripts/enable_duty.py`` (unchanged) gave the enable duty of every clock
  gate on the workload run.

The commands, from the worktree with the copied databases in ``build/flow``::

    THREADS=3 python3 scripts/enable_duty.py --candidates --table build/enable_duty/duty.txt
    THREADS=3 python3 scripts/sram_busy.py --table build/sram_busy/busy.txt
    python3 scripts/area_report.py --synthesis build/flow/synth/haramosh.v \
        --scan build/flow/scan/haramosh.def --placed build/flow/dplace/haramosh.def \
        --routed build/flow/final/haramosh.def --floorplan-report build/flow/reports/check_floorplan.rpt \
        --duty build/enable_duty/duty.txt --groups build/area/groups_1v5.tsv --out build/area/area_1v5.rpt
    $PYTHON_EXE scripts/margins.py --gds build/flow/final/haramosh.gds \
        --def build/flow/final/haramosh.def --settings flow/config.tcl --out build/area/margins_1v5.rpt

Each bench build took about 7 minutes at 3 threads and each workload run
about 35 s (715,407 clk cycles, 5.11 ms). The area report takes 12 s and
the margins 5 s. Both workload runs ended in ``BENCH PASS``.

Standard-cell area by class
---------------------------

The area of a cell is its LEF outline, as in the floorplan check. The
report reproduces that check's figure from the scan DEF::

    build/flow/scan/haramosh.def: 1045562.5 um2 of standard cells by the floorplan check's rule
    build/flow/reports/check_floorplan.rpt: scan netlist 1045563 um2, equal within 1 um2

The placed database gives the check's 1,094,579 um2 and the routed one
1,145,316 um2, the ``cell_area_um2`` of ``runs/signoff.csv``. Pad cells,
pad fillers, corners, bond pads and SRAMs are left out, and so are the
88,163 filler cells of the routed database (883,058 um2). The kit has no
tap cells, and no decap cell is placed. A cell that the layout added and
that matches none of the rules below stops the script.

==================  =================================================  ==========  ===========  ============  ===========  ============  ===========
class               recognised by                                      scan cells  scan um2     placed cells  placed um2   routed cells  routed um2
==================  =================================================  ==========  ===========  ============  ===========  ============  ===========
scan flops          master ``sg13g2_sdf*``, not a spare register           11,377    722,510.4        11,377    722,624.7        11,377    722,630.2
clock gates         master ``sg13g2_slgcp_1``                                 308      9,500.2           308      9,500.2           470     14,497.1
logic               other cells named in the synthesis netlist             31,273    281,555.0        30,739    279,845.8        30,739    279,922.0
synthesis buffers   the same, master ``sg13g2_buf_*``                       1,906     16,937.4             4         29.0             4         29.0
ties                master ``sg13g2_tie*``, outside the clusters               10         72.6           740      5,370.6           740      5,370.6
spare clusters      ``spare_NN_*``, ``u_core.u_spares.spare_q[*]``          1,260     14,986.9         1,260     14,986.9         1,260     14,986.9
clock tree buffers  added buffers that drive a clock net                        0          0.0             0          0.0         2,736     43,019.4
clock taps          ``clk_tap_*``                                               0          0.0             0          0.0            23        542.5
hold cells          ``hold<N>``                                                 0          0.0             8         79.8           128      1,079.6
signal trees        ``*_tree_*``, ``*_tree_root``, ``*_icg_scan_enN``           0          0.0         3,196     29,344.3         3,255     30,200.7
repair buffers      ``rebuffer<N>``, ``fanout<N>``, ``load_slew<N>``            0          0.0         4,674     32,797.1         4,704     33,005.8
antenna diodes      ``ANTENNA_*``                                               0          0.0             0          0.0             6         32.7
all                                                                        46,134  1,045,562.5        52,306  1,094,578.5        55,442  1,145,316.4
==================  =================================================  ==========  ===========  ============  ===========  ============  ===========

The clock gates are the synthesis gates (``*.u_icg``) and the tree's copies
(``*.u_icg_copyN``). Repair buffers also take ``max_cap<N>``, ``split<N>``
and ``wire<N>``. A clock net is a net that reaches a clock pin (CLK of a
register or gate, any ``*_CLK`` of an SRAM) through buffers, inverters and
clock muxes alone. We could not use the DEF's ``USE CLOCK``, because the
tree's inserted nets are written as signal nets
(``clk_branch_sck_1_pad0_clk12453``, for one). Clock taps are counted apart
because the hold report counts them with the hold cells, whose 151 cells of
1,622.1 um2 are the sum of both rows. The spare clusters hold 70 spare
registers (4,445.3 um2), 280 ties and 910 gates.

The scan flops are 69.1% of the scan netlist. From synthesis to the routed
database the standard cells grow by 276,744 um2:

=================================================  ===========
step                                               um2
=================================================  ===========
synthesis, Liberty areas (``area.rpt``)            868,572.0
the same cells by their LEF outlines               868,865.4
scan flop swap, 11,447 x 14.5152                   +166,155.5
spare gates and ties                               +10,541.7
scan netlist                                       1,045,562.5
placement: repair and trees, ties split per pin    +49,016.0
clock tree, gate copies, hold cells, antennas      +50,737.9
routed                                             1,145,316.4
=================================================  ===========

Two masters have a Liberty area unlike their outline, which is why
synthesis and the floorplan check differ before the swap:
``sg13g2_a22oi_1`` (LEF 10.8864, Liberty 10.8486 um2, 7,760 cells, +293.3
um2) and ``sg13g2_sdfrbpq_2`` (LEF 65.3184, Liberty 72.576 um2).

Placement removes 1,902 of the 1,906 synthesis buffers (16,908 um2) and
adds 4,674 repair buffers and 3,196 tree buffers (62,141 um2). The tie cells
grow from 10 to 740, because each constant SRAM pin gets a tie of its own
(84 per store, 169 for the phase memory and 65 for the counter memory),
5,298 um2 in all.

By unit
-------

A cell with a unit in its name (registers, clock gates, instantiated muxes,
spare cells, the gate copies of the tree) belongs to that unit. Every other
cell belongs to the units of the registers, clock gates, SRAM pins and
output pads that its outputs reach first through combinational cells, in
equal shares where several units are reached. Scan pins count as loads, so
a scan enable tree goes to the units whose registers it drives. An SRAM pin
counts for its wrapper (``u_es0`` to ``u_es5``, ``u_ph``, ``u_cnt``), and an
output pad for the pads. In the placed and routed databases a cell of the
scan netlist keeps its scan netlist share, so the stitched chains move no
logic between units. Nothing of the scan netlist is left unattributed. In
the routed database only the six antenna diodes (32.7 um2), which have no
output, are.

========================  ========  ======  =======  ===========  ======  ============
unit                      flops     gates   logic    scan total   share   routed total
========================  ========  ======  =======  ===========  ======  ============
es_ctrl (6 stores)        166,889   3,146   95,443   265,478      25.4%   288,716
pack (3)                  172,609   4,072   23,815   200,496      19.2%   218,149
demux (21)                101,352   648     49,480   151,480      14.5%   160,300
smoother                  72,788    247     31,136   104,171      10.0%   111,288
mbist engines (8)         61,789    247     13,811   75,847       7.3%    84,837
mapper                    38,427    617     21,936   60,980       5.8%    65,538
add_if                    35,181    62      17,886   53,129       5.1%    57,781
cnt_ctrl                  22,925    123     17,998   41,047       3.9%    42,897
regs                      18,162    247     3,943    22,352       2.1%    25,016
framer (3)                11,431    93      5,567    17,090       1.6%    18,593
spares                    0         0       14,988   14,988       1.4%    17,816
rx (3)                    8,573     0       2,976    11,549       1.1%    13,193
spi                       8,573     0       2,308    10,881       1.0%    12,329
phase memory (wrapper)    0         0       10,464   10,464       1.0%    13,810
mbist_ctrl                2,159     0       1,183    3,342        0.3%    3,686
clk_rst                   1,651     0       377      2,028        0.2%    3,065
test_ctrl                 0         0       218      218          0.0%    160
store memories (6)        0         0       3        3            0.0%    7,417
counter memory (wrapper)  0         0       1        1            0.0%    650
pads                      0         0       20       20           0.0%    45
========================  ========  ======  =======  ===========  ======  ============

Figures are um2. Logic here takes the logic cells, synthesis buffers, ties
and the spare clusters' cells. The flops of ``spares`` are counted with its
clusters. The routed total adds the unit's share of the clock tree, trees,
repair and hold cells. The routed share of the stores and the counter
memory is mostly the ties on their constant pins.

The phase memory's 10,464 um2 is the smoother's update logic, which runs
from B_DOUT through ``smoother_update`` straight into A_DIN and so reaches
the macro first. By the opposite rule (the units whose registers, macro
outputs and input pads reach a cell) the phase memory keeps only 2,964 um2,
the mapper grows from 60,980 to 82,517 um2 and es_ctrl falls from 265,478
to 222,507 um2, since much of the fetch logic in es_ctrl is fed by the
mapper's request. Both tables are in the report. We keep the fan-out rule.

Registers by group
------------------

A group is the register's RTL name with every index stripped. The shape is
the register's own width (or array and width) times the count of generate
instances. Enable says whether synthesis found a load enable (a ``$_DFFE_``
register, made into a hold mux). The clock column names the clock gate by
its path below the group's scope, or the free clock. Duty is the gate
enable's duty in cycles per 1,000 on the workload run, the mean over the
gate's instances and, in brackets, the largest instance. Read by is the
set of units that the register's output reaches first, its own scan link
left out.

The 420 groups hold 11,447 registers and 726,955.7 um2. By clocking:

===================================  ======  =====  ===========
clocking                             groups  flops  area (um2)
===================================  ======  =====  ===========
behind a gate, with a load enable    55      3,794  240,934.2
behind a gate, no load enable        156     5,489  348,573.5
free clock, with a load enable       71      857    54,435.6
free clock, no load enable           138     1,307  83,012.4
===================================  ======  =====  ===========

The gate duty was found for all 211 gated groups. A load enable behind a
gate was not measured on its own, so the gate duty is its upper bound. The
71 groups with a load enable on a free clock (857 flops) were not measured
(``not measured`` below). The 138 groups with neither load every cycle.
The MBIST engines' gates stay shut on the workload run, which runs no
MBIST.

The 69 groups of 2,000 um2 or more hold 9,408 registers and 597,446 um2
(82%):

===================================================  ========  =====  ==========  ======  =====================  ===============  ========================
group                                                shape     flops  area (um2)  enable  clock                  duty             read by
===================================================  ========  =====  ==========  ======  =====================  ===============  ========================
g_port[*].u_pack.g_word[*].bits                      16 x 84   1344   85,349.4    no      u_clk_gate             8.01 (9.63)      pack
u_smoother.g_store[*].u_queue.entry                  8x19 x 6  912    57,915.6    yes     u_clk_gate             21.15 (25.50)    phase memory, smoother
g_port[*].u_pack.g_queue[*].u_queue.g_entry[*].word  16 x 48   768    48,771.1    no      u_clk_gate             0.87 (1.05)      es_ctrl
g_store[*].u_es_ctrl.fill                            14x9 x 6  756    48,009.0    no      g_chan[*].u_clk_gate   1.91 (2.02)      es_ctrl
g_store[*].u_es_ctrl.wptr                            14x5 x 6  420    26,671.7    yes     g_chan[*].u_clk_gate   1.91 (2.02)      es_ctrl
g_port[*].g_ds2[*].u_demux.hunt_alive                16 x 21   336    21,337.3    yes     u_clk_gate             36.73 (43.34)    demux
g_port[*].g_ds2[*].u_demux.hunt_last                 16 x 21   336    21,337.3    yes     u_clk_gate             36.73 (43.34)    demux
g_port[*].u_pack.g_word[*].count                     4 x 84    336    21,337.3    no      u_clk_gate             8.01 (9.63)      pack
u_add_if.u_byte_fifo.entries                         8x26      208    13,208.8    yes     g_gate.u_clk_gate      138.22 (138.22)  add_if
g_port[*].u_pack.g_queue[*].u_queue.g_entry[*].chan  4 x 48    192    12,192.8    no      u_clk_gate             0.87 (1.05)      es_ctrl
g_port[*].g_ds2[*].u_demux.hunt_count                8 x 21    168    10,668.7    some    u_clk_gate             36.73 (43.34)    demux
u_cnt_ctrl.stale                                     2x84      168    10,668.7    yes     g_stale[*].u_clk_gate  0.04 (0.08)      cnt_ctrl
u_mapper.bip_acc                                     84x2      168    10,668.7    yes     g_bip[*].u_clk_gate    20.65 (23.60)    mapper
u_mapper.just_latched                                84x2      168    10,668.7    yes     u_just_gate            2.85 (2.85)      mapper
u_add_if.u_request_fifo.entries                      8x20      160    10,160.6    yes     aclk, free             not measured     add_if
u_regs.g_j1[*].word                                  32 x 4    128    8,128.5     no      u_j1_gate              0.00 (0.00)      mapper, regs
g_port[*].g_ds2[*].u_demux.bit_count                 6 x 21    126    8,001.5     no      u_clk_gate             36.73 (43.34)    demux
g_march_es[*].u_march.a_bist_din                     16 x 6    96     6,096.4     no      u_clock_gate           0.00 (0.00)      store memories
g_march_es[*].u_march.a_capture                      16 x 6    96     6,096.4     no      u_clock_gate           0.00 (0.00)      mbist engines
g_march_es[*].u_march.b_bist_din                     16 x 6    96     6,096.4     no      u_clock_gate           0.00 (0.00)      store memories
g_march_es[*].u_march.b_capture                      16 x 6    96     6,096.4     no      u_clock_gate           0.00 (0.00)      mbist engines
g_store[*].u_es_ctrl.a_din                           16 x 6    96     6,096.4     yes     clk, free              not measured     es_ctrl, store memories
g_store[*].u_es_ctrl.a_late_data                     16 x 6    96     6,096.4     no      u_write_gate           7.00 (8.41)      es_ctrl
g_store[*].u_es_ctrl.capture                         16 x 6    96     6,096.4     no      clk, free              every cycle      es_ctrl
g_store[*].u_es_ctrl.run                             14 x 6    84     5,334.3     no      g_chan[*].u_clk_gate   1.91 (2.02)      es_ctrl
g_store[*].u_es_ctrl.slip_pending                    14 x 6    84     5,334.3     no      clk, free              every cycle      es_ctrl
u_spares.spare_q                                     70        70     4,445.3     no      clk, free              every cycle      none
g_port[*].g_ds2[*].u_demux.f_errors                  3 x 21    63     4,000.8     yes     u_clk_gate             36.73 (43.34)    demux
g_port[*].g_ds2[*].u_demux.hunt_pass                 3 x 21    63     4,000.8     yes     u_clk_gate             36.73 (43.34)    demux
g_port[*].g_ds2[*].u_demux.m_count                   3 x 21    63     4,000.8     yes     u_clk_gate             36.73 (43.34)    demux
u_smoother.u_decisions.entry                         8x7       56     3,556.2     yes     u_clk_gate             1.29 (1.29)      phase memory, smoother
g_store[*].u_es_ctrl.ev_fill                         9 x 6     54     3,429.2     no      u_event_gate           143.91 (380.11)  smoother
g_store[*].u_es_ctrl.held_fill                       9 x 6     54     3,429.2     no      u_write_gate           7.00 (8.41)      es_ctrl
g_march_es[*].u_march.a_bist_addr                    8 x 6     48     3,048.2     no      u_clock_gate           0.00 (0.00)      store memories
g_march_es[*].u_march.address                        8 x 6     48     3,048.2     yes     u_clock_gate           0.00 (0.00)      mbist engines
g_march_es[*].u_march.b_bist_addr                    8 x 6     48     3,048.2     no      u_clock_gate           0.00 (0.00)      store memories
g_store[*].u_es_ctrl.a_addr                          8 x 6     48     3,048.2     yes     clk, free              not measured     es_ctrl, store memories
g_store[*].u_es_ctrl.a_late_addr                     8 x 6     48     3,048.2     no      u_write_gate           7.00 (8.41)      es_ctrl
g_store[*].u_es_ctrl.b_addr                          8 x 6     48     3,048.2     yes     clk, free              not measured     es_ctrl, store memories
g_store[*].u_es_ctrl.fetch_bits                      8 x 6     48     3,048.2     no      clk, free              every cycle      mapper
g_store[*].u_es_ctrl.s1_addr_second                  8 x 6     48     3,048.2     no      clk, free              every cycle      es_ctrl
g_store[*].u_es_ctrl.s1_fill_mask                    8 x 6     48     3,048.2     no      clk, free              every cycle      es_ctrl
g_store[*].u_es_ctrl.s2_fill_mask                    8 x 6     48     3,048.2     no      clk, free              every cycle      es_ctrl
g_store[*].u_es_ctrl.s3_fill_mask                    8 x 6     48     3,048.2     no      clk, free              every cycle      es_ctrl
g_store[*].u_es_ctrl.s4_fill_mask                    8 x 6     48     3,048.2     no      clk, free              every cycle      es_ctrl
g_store[*].u_es_ctrl.s4_first                        8 x 6     48     3,048.2     no      clk, free              every cycle      es_ctrl
g_store[*].u_es_ctrl.s4_first_mask                   8 x 6     48     3,048.2     no      clk, free              every cycle      es_ctrl
u_spi.shift                                          47        47     2,984.7     no      sck, free              every cycle      spi
g_port[*].g_ds2[*].u_demux.m_history                 2 x 21    42     2,667.2     yes     u_clk_gate             36.73 (43.34)    demux
g_port[*].g_ds2[*].u_demux.out_lane                  2 x 21    42     2,667.2     no      u_clk_gate             36.73 (43.34)    pack
g_port[*].g_ds2[*].u_demux.subframe                  2 x 21    42     2,667.2     yes     u_clk_gate             36.73 (43.34)    demux
g_port[*].g_ds2[*].u_demux.third                     2 x 21    42     2,667.2     yes     u_clk_gate             36.73 (43.34)    demux
g_store[*].u_es_ctrl.ev_chan                         7 x 6     42     2,667.2     no      u_event_gate           143.91 (380.11)  smoother
g_store[*].u_es_ctrl.slip_chan                       7 x 6     42     2,667.2     no      u_slip_gate            0.00 (0.00)      cnt_ctrl
u_add_if.flight_epoch                                8x4       32     2,032.1     yes     clk, free              not measured     add_if
u_cnt_ctrl.capture                                   32        32     2,032.1     no      clk, free              every cycle      cnt_ctrl
u_cnt_ctrl.din                                       32        32     2,032.1     yes     clk, free              not measured     cnt_ctrl, counter memory
u_cnt_ctrl.queue                                     4x8       32     2,032.1     yes     u_queue_gate           0.08 (0.08)      cnt_ctrl
u_cnt_ctrl.rd_data                                   32        32     2,032.1     no      u_read_gate            0.24 (0.24)      regs
u_march_cnt.a_bist_din                               32        32     2,032.1     no      u_clock_gate           0.00 (0.00)      counter memory
u_march_cnt.a_capture                                32        32     2,032.1     no      u_clock_gate           0.00 (0.00)      mbist engines
u_march_ph.a_bist_din                                32        32     2,032.1     no      u_clock_gate           0.00 (0.00)      phase memory
u_march_ph.a_capture                                 32        32     2,032.1     no      u_clock_gate           0.00 (0.00)      mbist engines
u_march_ph.b_bist_din                                32        32     2,032.1     no      u_clock_gate           0.00 (0.00)      phase memory
u_march_ph.b_capture                                 32        32     2,032.1     no      u_clock_gate           0.00 (0.00)      mbist engines
u_regs.cmd_wdata                                     32        32     2,032.1     no      u_cmd_gate             0.27 (0.27)      regs
u_regs.rd_data                                       32        32     2,032.1     no      u_rd_gate              0.26 (0.26)      spi
u_spi.miso_shift                                     32        32     2,032.1     yes     sck, free              not measured     pads, spi
u_spi.req_wdata                                      32        32     2,032.1     yes     sck, free              not measured     regs, spi
===================================================  ========  =====  ==========  ======  =====================  ===============  ========================

``u_core.`` is left off every name. The other 351 groups hold 2,039
registers (129,506 um2): es_ctrl 276 flops, demux 273, mapper 269, the
MBIST engines 253, framer 180, smoother 178, add_if 154, rx 135, regs 94,
pack 78, cnt_ctrl 65, mbist_ctrl 34, clk_rst 26 and spi 24. The report
lists them all, and ``--groups`` writes every group as a tab-separated
row.

By unit, the registers are: pack 2,718 (172,609 um2), es_ctrl 2,628
(166,888), demux 1,596 (101,353), smoother 1,146 (72,788), MBIST engines
973 (61,788), mapper 605, add_if 554, cnt_ctrl 361, regs 286, framer 180,
spi 135, rx 135, spares 70, mbist_ctrl 34 and clk_rst 26.

SRAM words and port use
-----------------------

Words in use follow from the address maps (doc/interface.rst, Memories). A
store channel sc takes words 12·sc to 12·sc + 11. The phase memory takes
word c for channel c. The counter memory takes word 128·b + c for bank b
and channel c (``addr <= {op_bank, op_chan}`` in ``rtl/cnt_ctrl.sv``). The
probe saw the same counts on the workload run, except for the counter
memory, where that run counts on 56 channel words only.

The busy figures below were measured with the probe bound to the wrappers,
not from a VCD. Per 1,000 cycles is the mean over the whole run. Window is
the largest count in any 1,000 consecutive cycles. Run is the longest
stretch of busy cycles::

    memory         port    cycles     busy   writes  per_1000  max_1000  longest  words   bist
    u_core.u_es2   A       715170     6020     6020      8.42        14        1    168      0
    u_core.u_es2   B       715170    17467        0     24.42        42        2    168      0
    u_core.u_ph    A       715170    91713    91713    128.24       220       98     84      0
    u_core.u_ph    B       715170    91676        0    128.19       220       98     84      0
    u_core.u_cnt   A       715170      112       56      0.16        54        1     56      0

==============  ====  ==========  ============  ======  ===  ==========================  ===============
memory          port  words used  per 1,000     window  run  worst case (per 1,000)      free at worst
==============  ====  ==========  ============  ======  ===  ==========================  ===============
u_es0 to u_es5  A     168 of 256  4.17 to 8.42  14      1    333                         2 of 3 cycles
u_es0 to u_es5  B     168 of 256  11.9 to 24.4  42      2    167                         10 of 12 cycles
u_ph            A     84 of 256   128.2         220     98   1,000 for about 100 cycles  none in a burst
u_ph            B     84 of 256   128.2         220     98   1,000 for about 100 cycles  none in a burst
u_cnt           A     168 of 256  0.16          54      1    500 for 676 cycles          2 of 4 cycles
==============  ====  ==========  ============  ======  ===  ==========================  ===============

``u_es0`` and ``u_es1`` (port 0) ran at half the rate of the others on this
run. The worst cases are derived, not simulated:

* A store accepts a packer word at most every third cycle (``wr_ready``
  needs ``ev_valid`` and ``ev_valid_next`` low), and each word is one port A
  write, so port A is busy at most one cycle in three. In the burst of
  doc/plan.rst (Bursts and queue depths) a store takes 14 words in about 44
  cycles, 318 per 1,000.
* A fetch reads one word, or two on consecutive cycles, and one store sees
  at most one fetch in three requests, which come at least 4 cycles apart.
  Port B is thus busy at most 2 of 12 cycles.
* The smoother takes up to one event a cycle, and each event reads port B
  and writes port A. When the 84 channels complete words together, both
  ports are busy every cycle for about 100 cycles (the workload run shows a
  run of 98). Back to back on one channel the read is dropped for the
  bypass, so port B is then idle while port A still writes every cycle.
* A counter update reads in its READ cycle and writes in the following IDLE
  cycle, four cycles for each. Within the swap bound of doc/interface.rst
  (Counters) of 84 justifications with a slip pending on every channel, 168
  updates run back to back in 672 of the 676 cycles, so the port is busy 2
  of every 4 cycles. The CAPTURE and MODIFY cycles stay free, and an SPI
  read takes one of them.

Only the stores and the counter memory have cycles free at the worst case.
Unused words are 88 per store (16 bits), 172 in the phase memory and 88 in
the counter memory (32 bits).

Margins from the die edge to the core
-------------------------------------

Positions in the 1.5 GDS, in um from each die edge::

    item                                west     south      east     north
    seal ring, outer edge              32.20     32.20     32.20     32.20
    seal ring, inner edge              36.40     36.40     36.40     36.40
    bond pad, outer edge               70.00     70.00     70.96     70.54
    bond pad opening, outer edge       72.14     72.14     73.09     72.67
    pad cell, outer edge              140.00    140.00    140.96    140.54
    pad cell, inner edge              320.00    320.00    320.96    320.54
    core ring, outer edge             340.08    340.44    340.08    340.44
    core ring, inner edge             364.08    364.44    364.08    364.44
    core edge                         370.08    370.44    370.08    370.44

The seal ring is the EdgeSeal layer (39/0) of the kit's ``sealring`` cell,
and the bond pad opening is its Passiv layer (9/0). The east and north pads
stand 0.96 and 0.54 um further in, because the die is rounded up to the site
and row grid while the pad rows keep their 140 um offset from the west and
south edges. The core ring is TopMetal1 on the west and east sides and
TopMetal2 on the south and north.

==============  ======  ========  ==========================================================================
band            drawn   smallest  what fixes it
==============  ======  ========  ==========================================================================
seal ring band  70      41.77     The kit's generator (``libs.tech/klayout/tech/scripts/sealring.py``) draws
                                  the ring with the PCell's default ``edgeBox`` of 25 um, so its metal runs
                                  from 32.2 to 36.4 um. Pad.d asks 7.5 um from the pad opening to the
                                  EdgeSeal, and the opening lies 2.135 um inside the bond pad cell. The
                                  recommended Pad.dR of 25 um for wedge bonding gives 59.27 um.
bond pad        70      70        ``bondpad_70x70`` of the flow platform (LEF ``SIZE 70.0 BY 70.0``), the
                                  only bond pad cell. It cannot overlap the pad cells, whose supply rails
                                  run across them from y 7 to 178 um on Metal3 to TopMetal1. Pad.aR allows
                                  a 30 um pad, but only with a new cell and a bonding check.
pad cells       180     180       The IO cells' height in ``sg13g2_io.lef`` (80 x 180 um, corner 180 x 180).
core ring gap   50      30        The ring is ``ring_core_offset`` 6 + two rings of ``ring_width`` 10 at
                                  ``ring_spacing`` 4 (flow/config.tcl), 30 um. The pad cells keep their
                                  TopMetal1 2.0 um and TopMetal2 23.5 um inside their edge, against TM1.b
                                  of 1.64 and TM2.b of 2.0 um, so the ring may meet the pad cells.
die margin      370     321.77    die_margin 370, rounded to 370.08 and 370.44 um.
==============  ======  ========  ==========================================================================

Drawn figures are those of the west side. The gap from the pad cells to the
core ring is 20.08 um on the west side (19.12 um on the east). The ring
width and spacing are the flow's choice, held by the grid checks (0.27%
static IR drop and an electromigration ratio of 0.68 in run r33), and were
not narrowed here.

Each band's share of the die (5,677,731 um2), with its drawn widths:

==============  ==========  =======
band            um2         of die
==============  ==========  =======
seal ring band  648,830     11.4%
bond pad        609,630     10.7%
pad cells       1,387,620   24.4%
core ring gap   341,268     6.0%
core            2,690,383   47.4%
==============  ==========  =======

With every band at its smallest and the 1.5 core the die would be 5,223,954
um2, 8.0% smaller. The seal ring band alone at 41.77 um saves 4.8%, and the
core ring gap alone at 30 um saves 3.3%.

Where the area lies
-------------------

Ranked by die area. A core item is taken at the start utilisation, so 1
um2 of the scan netlist stands for 1 / 0.56 = 1.79 um2 of core:

====  =======================================================  ===========  =========
rank  item                                                     cells (um2)  die (um2)
====  =======================================================  ===========  =========
1     pad cells band (kit IO cells, fixed)                                  1,387,620
2     seal ring band (28.2 um a side could go)                                648,830
3     bond pad band (kit cell, fixed)                                         609,630
4     core ring gap (20 um a side could go)                                   341,268
5     ``g_port[*].u_pack.g_word[*].bits``                           85,349    152,409
6     ``u_smoother.g_store[*].u_queue.entry``                       57,916    103,421
7     ``g_port[*].u_pack.g_queue[*].u_queue.g_entry[*].word``       48,771     87,091
8     ``g_store[*].u_es_ctrl.fill``                                 48,009     85,730
9     ``g_store[*].u_es_ctrl.wptr``                                 26,672     47,628
10    ``g_port[*].g_ds2[*].u_demux.hunt_alive``                     21,337     38,102
11    ``g_port[*].g_ds2[*].u_demux.hunt_last``                      21,337     38,102
12    ``g_port[*].u_pack.g_word[*].count``                          21,337     38,102
13    ``u_add_if.u_byte_fifo.entries``                              13,209     23,587
14    ``g_port[*].u_pack.g_queue[*].u_queue.g_entry[*].chan``       12,193     21,773
15    ``g_port[*].g_ds2[*].u_demux.hunt_count``                     10,669     19,051
====  =======================================================  ===========  =========

The logic that belongs to no register group is ranked by unit in the unit
table: es_ctrl 95,443 um2, demux 49,480, smoother 31,136, pack 23,815 and
the mapper 21,936. The layout adds 99,754 um2 to the scan netlist, most of
it in the clock tree (43,019), repair buffers (33,006) and signal trees
(30,201). Revision 1.6 needs 104,556 um2 off the scan netlist for its 10%.

Checks of the scripts
---------------------

Each script was run on bad inputs in ``build/area/bad`` and stopped::

    area_report: FAIL: build/area/bad/no_nets.def has no NETS section
    area_report: FAIL: build/area/bad/bad_component.def:35370: unparsed component line: u_core.g_march_es\[0\]...
    area_report: FAIL: mystery12000 (sg13g2_inv_1) is in no class: it is not in the synthesis netlist and matches no layout name
    area_report: FAIL: build/area/bad/floorplan_no_area.rpt gives no scan netlist area
    area_report: FAIL: build/area/bad/duty_bad.txt:5: unparsed duty line: u_core.g_port[*].u_framer.u_clk_gate ...
    sram_busy: FAIL: no probe line for u_core.u_cnt A
    sram_busy: FAIL: unparsed probe line: BUSY|haramosh_tb.dut.u_core.u_ph.u_busy_a.unnamedblk1|A|many|...
    sram_busy: FAIL: the run did not pass, see build/area/bad/busy_failed.log
    margins: FAIL: build/area/bad/config_no_ring.tcl sets no ring_width
    margins: FAIL: expected one EdgeSeal ring with one hole, found 0 polygons

The first run of the area report counted the hold repair's delay cells
(``sg13g2_dlygate*``) as latches and made them endpoints. The hold cells
then read 110 against the hold report's 128, which showed the fault. Only
``sg13g2_dlh*`` and ``sg13g2_dll*`` are latches now.

Not measured or not checked
---------------------------

- The load enable of the 71 free-clock groups with an enable (857 flops)
  was not measured, nor the load enable behind a gate apart from the gate.
- The SRAM worst cases are derived from the RTL and the specification. No
  bench drives them. The workload run has no counter memory load to speak
  of (112 busy cycles) and no MBIST.
- Logic attribution follows one rule. Logic shared by several units is
  split in equal shares, not by the number of registers reached, and the
  fan-in rule moves up to 43,000 um2 between units.
- The smallest margins are read from the kit's DRC deck and cells. No
  layout with smaller margins was drawn or checked, and the bond pad
  distances for a given bonding process were not checked. The floorplan
  check holds the die to core + 740 um, so a smaller margin needs it too.
- Synthesis was not rerun. The figures are those of the r35 databases.
