r17: hold buffers by path class, clock trees and clock power
============================================================

The routed chip of r11 (commit fda736f) carries 1,898 hold buffers, and that of
release 1.0 (commit 704f595, the layout of r12, r13 and r14) carries 2,629. Between
the two commits only ``rtl/ds2_demux.sv`` changed (the M12 framer confirms on a
second M-frame, 105 more flops over the 21 framers), and the flow scripts and
constraints are equal. We rebuilt both layouts and measured them with three new
report scripts, without changing the flow.

Reports
-------

``make hold-report`` runs ``scripts/hold_report.tcl`` on the final stage and
writes ``build/flow/reports/final.hold.rpt``. It loads every mode at both corners
with the flow's RC scaling and the extracted wires, and it takes every buffer that
the hold repair named ``hold<N>``. For each buffer it finds the worst hold path
through its output. The end of that path is the end that needed the buffer, and
the scene with the least hold slack at that end gives the mode and corner. The
path in that scene sets the class, taken in this order:

- ``sram``: the end is an SRAM pin.
- ``scan_shift``: the end is the scan data pin (SCD) of a flop and the path
  starts at another flop's clock pin.
- ``shift_capture``: any other end whose worst scene is in shift mode.
- ``crossing``: launch and capture clocks differ in func or mbist.
- ``other``: everything else.

The report also gives the stage that first held each buffer (from the DEFs of
``cts``, ``groute``, ``droute`` and ``eco``), the functional clock domains of
start and end, the unit of the end, and the clock lead of each scan chain link
in ``shift_fast``. That lead is the timer's clock skew of the hold check with its
sign turned, so it includes the 50 ps hold uncertainty and the reconvergence
credit.

``make clock-tree-report`` runs ``scripts/clock_tree_report.tcl``, which walks
each clock from its pad through buffers, inverters, clock gates and the test
clock muxes. The result goes into ``final.clock_tree.rpt``. The same target runs
``scripts/clock_power.tcl``, which writes ``final.clock_power.rpt``. Both layouts
were measured with::

    make THREADS=3 FLOW_OUT=<layout>/flow -o <layout>/flow/final/haramosh.odb \
        hold-report clock-tree-report

Each hold report took about 15 s and each clock tree report about 12 s. The
existing ``scripts/clock_report.tcl`` was run on both layouts too.

Hold buffers by class
---------------------

=============  ========  ========  ======  ==========  ==========
class          r11       1.0       change  ends r11    ends 1.0
=============  ========  ========  ======  ==========  ==========
sram           1,493     1,678     +185    712         727
scan_shift     349       782       +433    321         558
shift_capture  53        162       +109    35          94
crossing       0         0         0       0           0
other          3         7         +4      2           3
all            1,898     2,629     +731    1,070       1,382
area (um2)     23,507    28,319    +4,812
=============  ========  ========  ======  ==========  ==========

No buffer sits on a crossing in func or mbist, because the constraints cut hold
between the clocks there. Every ``other`` buffer is on a reset pin or a port
input. By scene, the func fast corner needed 1,098 and 1,301 buffers, and
``shift_fast`` needed 769 and 1,277. ``shift_slow`` needed 31 and 51. The slow
scenes of func and mbist and the fast scene of mbist needed none.

The stage of origin shows where the growth arose:

======  =====  ======  ======  ===
layout  cts    groute  droute  eco
======  =====  ======  ======  ===
r11     1,229  90      544     35
1.0     1,163  927     499     40
======  =====  ======  ======  ===

Of the 1.0 buffers from global routing, 434 are on SRAM pins, 369 on scan links
and 122 on shift captures.

Cause
-----

Nearly all of the growth came from the hold repair in the global route stage.
In r11 that repair stopped early::

    [INFO RSZ-0046] Found 98 endpoints with hold violations.
    [INFO RSZ-9481] The rows are packed where 235 fixes of hold want their cells: ...
    Ends that meet hold get no more padding.
    [INFO RSZ-0032] Inserted 75 hold buffers.

It left the fast scenes at +0.020 ns, under the 0.05 ns margin. The ends that
were left were then padded on the extracted wires. In 1.0 the routes first missed
setup by 0.080 ns at the slow corner. The setup repair resized 3,131 cells
(2,633 up, against 1,183 up in r11) and added 309 buffers. The hold repair then
ran to the margin without the packing stop::

    [INFO RSZ-0046] Found 158 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 853 hold buffers.

After global routing, 653 ends of 1.0 carry a buffer from that stage, against 86
in r11. Of those 653 ends, 238 scan links and 70 shift captures had no buffer at
all in r11, and 223 SRAM ends had been padded only by the clock tree stage. We
did not rerun the stage to split the two effects (the stop in r11 and the larger
setup repair in 1.0).

The scan links are where the layouts differ most. The chains are stitched by
position after the first placement, so the 105 new flops changed the order. Only
32 of the padded scan links are the same in both layouts. The padded links are
those whose capture flop is clocked later than its launch flop:

==================  ==========  ======  ==========  ======
clock lead (ps)     r11 links   padded  1.0 links   padded
==================  ==========  ======  ==========  ======
below 50            837         0       862         0
50 to 100           9,061       0       8,516       12
100 to 150          1,024       278     1,463       314
150 to 250          60          43      246         232
all                 10,982      321     11,087      558
==================  ==========  ======  ==========  ======

The clock tree of 1.0 leaves more links with a late capture. Within the gated
parts the skew at the fast corner nearly doubled (below), and 100 padded links
now join two functional domains, against 38. The shift captures grew in the same
way. Of the 162 buffers in 1.0, 95 sit between two domains, 75 of them from SPI
registers (``sck``) into ``clk`` registers, and 74 of the 162 end in ``u_regs``.
In r11 the buffers between two domains were 8.

The SRAM buffers rose by 185 on almost the same ends. On the 696 ends that both
layouts pad, the count went from 1,465 to 1,615. The BIST data inputs took 98 of
the rise and the functional address pins 61. The delay on port A of the phase
memory is smaller in 1.0. The clock report gives it 0.113 ns over port B at the
fast corner, against 0.146 ns in r11, and 0.268 against 0.347 ns at the slow
corner. The phase memory's ends grew
from 283 to 321 buffers.

Clock trees
-----------

The figures below come from ``final.clock_tree.rpt``, in func, on the extracted
wires scaled per corner, with the derates removed. Insertion counts from the
clock port through the pad to the rising edge at each sink. A sink is a register
or an SRAM clock pin, so the phase memory's delayed port A is included. Levels
count buffers, inverters, gates and muxes from the pad.

============================  =====  =====  =======  ======  =============  ==========  =============  ==========
clock and part                run    sinks  buffers  levels  slow (ns)      slow skew   fast (ns)      fast skew
============================  =====  =====  =======  ======  =============  ==========  =============  ==========
clk, all                      r11    10584  2021     10-14   4.104-4.485    0.381       1.495-1.667    0.171
clk, all                      1.0    10689  2298     11-14   4.432-4.883    0.450       1.608-1.790    0.182
clk, ungated                  r11    5389   902      10-14   4.104-4.485    0.381       1.495-1.667    0.171
clk, ungated                  1.0    5389   979      11-14   4.432-4.883    0.450       1.608-1.790    0.182
clk, 84 gates of u_pack word  r11    1680   366      11-12   4.144-4.264    0.120       1.525-1.577    0.052
clk, 84 gates of u_pack word  1.0    1680   478      11-13   4.459-4.653    0.194       1.618-1.708    0.090
clk, 48 gates of queues       r11    960    210      11      4.178-4.263    0.084       1.541-1.575    0.035
clk, 48 gates of queues       1.0    960    270      11-13   4.500-4.651    0.151       1.641-1.707    0.066
clk, 21 gates of framers      r11    1260   242      11-12   4.155-4.231    0.077       1.539-1.572    0.034
clk, 21 gates of framers      1.0    1365   290      11-13   4.520-4.601    0.081       1.651-1.704    0.054
clk, 6 gates of store march   r11    690    184      11-12   4.188-4.382    0.194       1.548-1.595    0.047
clk, 6 gates of store march   1.0    690    161      11-13   4.498-4.725    0.227       1.654-1.719    0.065
rclk0                         r11    27     6        4       3.034-3.042    0.008       1.055-1.059    0.005
rclk0                         1.0    27     9        5       3.090-3.101    0.011       1.072-1.077    0.005
rclk1                         r11    27     6        4       3.013-3.066    0.053       1.045-1.068    0.023
rclk1                         1.0    27     9        5       3.152-3.164    0.012       1.094-1.100    0.006
rclk2                         r11    27     12       7       3.362-3.391    0.028       1.187-1.204    0.017
rclk2                         1.0    27     13       8       3.623-3.723    0.100       1.291-1.324    0.033
aclk                          r11    220    50       7-8     3.496-3.639    0.143       1.236-1.301    0.065
aclk                          1.0    220    40       7       3.412-3.525    0.112       1.197-1.244    0.048
sck                           r11    135    33       10      3.878-5.511    1.633       1.398-1.971    0.573
sck                           1.0    135    25       8       3.682-5.461    1.778       1.308-1.930    0.622
============================  =====  =====  =======  ======  =============  ==========  =============  ==========

Each of the five line, bus and SPI clocks passes one test clock mux. The four
small gated groups in ``u_regs``, ``u_march_ph`` and ``u_march_cnt`` (7 gates,
428 sinks) are in the report and not repeated here. ``sck`` drives 32 registers
on its inverted clock, and we did not trace its spread further. In shift mode
``clk`` reaches 11,125 sinks in 1.0 and 11,020 in r11 through 2,384 and 2,122
buffers.

The tree of 1.0 holds 277 more buffers on ``clk`` for 105 more sinks, and its
insertion is about 0.33 ns later at the slow corner and 0.11 ns later at the
fast corner. The tree builder's log shows the same. It gave 2,377 buffers against
2,114, with more buffers that drive three or four sinks (265 against 85) and
262,423 um of clock wire against 249,021 um. We did not find out why the builder
made a larger tree for a 1% larger sink count.

``scripts/clock_report.tcl`` reads the nominal extraction at both corners and
counts the clock gates' pins as sinks. It gives lower insertion (clk at
the slow corner 2.983 to 4.210 ns in r11 and 3.246 to 4.584 ns in 1.0). Its clk
register skew is 276.2 and 239.3 ps at the slow corner, as r11 and r12
recorded. Its ``clock_check.py`` fails r11 and passes 1.0 against 250 ps.

Clock power
-----------

The flow cannot read the activity of the sign-off run. Sign-off keeps it in a
form of its own and the runs that were measured have none beside them. So
``scripts/clock_power.tcl`` sets an activity. Clocks toggle at their own period,
every other net makes 0.1 transitions per clk period, and the clock gates are
taken as always enabled. Power is taken at the typical corner with the nominal
extraction and the kit's typical SRAM views, so these figures are estimates.

=============  ======================  ======================
group          r11 (mW)                1.0 (mW)
=============  ======================  ======================
clock network  28.80                   27.46
sequential     46.11                   46.55
macro          34.27                   34.27
all            131.48                  130.98
clock share    21.9%                   21.0%
=============  ======================  ======================

The clock network (the buffers, gates and muxes of the trees and their nets)
hardly depends on the data activity. At 0.02 transitions per period it gave
27.39 mW for 1.0, so its share rose to 27.4% of a total of 100.09 mW. The total
under this assumption is 2.7 times sign-off's workload figure (48.3 mW for the
1.0 layout, 49.0 mW for r11), so the assumed activity is far from the
workload's. The share of the clock network in the workload is therefore not
known from this run. With every gate enabled, about 27 to 29 mW is an upper
bound for the clock network itself. Sign-off's power check reports the clock
group on the workload itself, which r18 took for both releases: 14.16 mW of
48.27 mW (29%) for 1.0 and 15.95 mW of 50.12 mW (32%) for 1.1.

Not measured
------------

- The global route stage was not rerun, so the two causes named above (the
  packing stop in r11 and the larger setup repair in 1.0) are not separated.
- The placement of the framers was not compared, and nor were the chain lengths
  beyond the link count. The shift-mode split of the trees at each test clock mux
  was not reported.
- The reports have no bad case. ``hold_report.tcl`` stops when a database has no
  hold buffers or a chain link has no clock or scan data pin, but this was not
  seen on a bad input.
- No figure here is sign-off's. The hold slacks in the reports are the flow's,
  on its own extraction. The 1.0 and r11 layouts were measured with the
  extraction of their own final stage, which counted the pad pin metal into
  every port net, clock ports included (r16), so their insertion delays read
  about 2 ns later at the slow corner than on r16's re-extraction of the
  same 1.0 layout (r18).
