r44: make signoff of 1.8
========================

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` ran at commit c0908d3 in
the clone that built the r43 layout, so only the sign-off command and the
project's checks ran. The command passed::

    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt, levels, record

and wrote its figures to ``runs/signoff.csv``. The project's checks after
it passed the electromigration check and its bad case, the scan shift
through the eight chains, the reset unknowns on the RTL and the routed
netlist and the SRAM paths, and failed the clock check::

    clock  corner  sinks  max ns  skew ps  register skew ps
    clk    slow     9821  2.3890   1479.7             362.8
    clk    fast     9821  1.1329    716.5             219.1
    clock check: clk register skew at slow is 362.8 ps, above 250 ps
    clock check: FAIL, build/checks/clock_final.rpt

So ``make signoff`` ended in error and 1.8 is not signed off.

Clock skew
----------

The trunk gives each cell node at most seven regions of eight group roots.
The upper left quarter holds the left half of the store column and its
packers, and its cell nodes 2_0, 2_2 and 2_3 fill up with 56 roots each.
Roots go to the nearest node with room, so cell node 2_1 took the overflow
(49 roots), and its regions run from y 1,065 to 1,829 um along the store
column. Their taps lie 2,605 to 3,134 um of wire from the pad and arrive at
1.73 to 1.88 ns at the slow corner on the flow's extraction, against 1.55
to 1.74 ns for every other tap. The balance can only pad early groups, so
the groups below them stay late: the compare of es2 and DS2 1 of port 0 at
2.457 ns, against an aim of 2.176 ns. In 1.6 the same quarter fitted and
the taps spread over 1.548 to 1.682 ns. The roots per cell node of 1.6
were not compared, since its database is not at hand.
A trial on a copy of this build let each cell node drive eight regions
instead of seven (``cell_regions`` in the clock tree script) and ran the
clock tree stage alone. Every cell node of the quarter then kept its own
roots (2_1 took 22), and at the end of that stage, on the flow's estimate,
the clk registers lay within 2.058 to 2.244 ns at the slow corner, against
2.036 to 2.379 ns in this layout. Routed on through the final stage, the
trial gave the project's clock check 255.2 ps at the slow corner and
129.2 ps at the fast one, still above 250 ps, with the flow's setup at
+0.37 ns and hold at +0.10 ns. It is not in the flow. A fix, that change
with more of the balance or a trunk that shares a crowded quarter's roots
by position, needs a new layout, which did not fit in this revision.
``signoff/pending`` lists the miss.

Bench and faults
----------------

Bench 20 of 20 items, the twelve runs taking 237 s in the report. Test
ds3_loss (doc/plan.rst, DS3 losses in traffic) adds 1.259 ms to run los
(2.891 to 4.150 ms) and about 6 to 8 s of Verilator time. On the 1.7 RTL
(``ds2_demux.sv`` and ``haramosh_core.sv`` of 5f5a71e) it fails in the
four-state simulator at 2.651 ms with 85 errors::

    769129667 ns  ERROR STATUS during the DS3 losses: register 0x002 reads 0x0800002c, expected 0x0ff01fec under mask 0x0fffffff
    1143264000 ns  ERROR loss: channel 17 (port 0 DS2 5 DS1 2): 48 bits after the AIS (54e69a5a ...) match no position of its own DS1
    1143726960 ns  ERROR loss: channel 2 (port 0 DS2 1 DS1 3): 48 bits after the AIS (0e014acc ...) match no position of its own DS1

and in Verilator the whole run los fails with 141 errors, 40 channels on
the loss check. On 1.8 it passes in both, with jumps of 696 to 947 DS1
bits at the return and up to 15 bits of the old word after the AIS. 27
seeds pass in Verilator. The first version of the check failed seed 23
falsely, because the source stops sending DS1 bits of port 0 during its
outage and the AIS ran past the last bit sent; the check was corrected
before it was committed.

Test los expects what 1.8 does: ALARM 0x1d9 after its losses (the DS2 bits
of ports 0 and 1 with their DS3s), every DS2 bit of those ports in STATUS,
and exactly two slips on each channel of ports 0 and 1 (the DS3 loss and a
bus reset). On 1.7 it counted three.

Faults 14 of 14 in 904 s, ds2_kept_over_ds3_loss among them.

The demultiplexer's hold unit bench (doc/plan.rst, DS3 losses of frame)
passes in CI's unit step: 29 holds over 250,686 bits, 12 true frames and one
false one after the releases, each at the model's bit.

Mutants and coverage
--------------------

Mutants 26/30 and 17/20 (1.7: 27/30 and 17/20). The RTL changed, so the
draw is new. The survivors of the control draw are 1.7's (``half`` never
reset, ``at_c3``, ``m_late``). Of the draw over all modules three are the
known ones (``avg_filtered[15]``, bit 3 of the request FIFO's read pointer,
``scan_select``). The fourth is new::

    survivor 0 (all): rtl/ds2_demux.sv:254: bit 1 of a constant inverted in 'if (ds3_oof) begin', in the logic of u_core.g_port[0].g_ds2[0].u_demux.hunt_count

It loads 2 instead of 0 into the F ring's counter while the DS3 is out of
frame, which only moves where the ring's first window starts after the
return. The DS2 still frames on its true F within the interface's bounds,
so no port check can see it. The hold unit bench, which holds the framer to
a twin held in reset, fails on it with 1,710, 4,706 and 16,710 errors on
its three streams (run by hand on a copy of the RTL). The sign-off count
takes only the top-level runs.

Coverage 99.51% of lines and 98.18% of branches.

Power
-----

The workload power is 29.81 mW against 26.44 mW in 1.7, the clock network
12.65 against 11.14 mW. ``make power-breakdown`` gives the demultiplexers
4.05 mW (clock tree 1.68, register clock pins 2.21), and their 42 gates are
open in 24.6% of the run's cycles on average. The gate opens in every cycle
while the DS3 is out of frame, and the workload run spends its start-up in
the DS3 hunt. One cycle of clear would do, since no DS2 bit comes while the
DS3 is out of frame. The electromigration check's worst ratio is 0.88 of
the derated limit, on a Metal1 rail piece at y 1,856 um with its taps
(1.7: 0.57).

Not run
-------

* The release bars and a release run, since the clock check failed.
* ``make frozen`` and the trial change of ``make eco-trial``.
* The kit's extra DRC rules in this run (they ran on the same GDS in r43).
