r09: fanout trees for scan_en, test_mode and the resets
=======================================================

The scan swap hangs the scan enable of every scan flop and clock gate on the
net behind the ``scan_en`` pad, 11,161 loads, and each reset synchroniser
drives up to 2,007 reset pins from its bypass mux. Timing-driven global
placement buffers and sizes while it places, and keeps those buffers. On the
r08 layout it left ``scan_en`` behind a cone of 2,071 repeaters, 49 deep, and
the synchronised resets 11 to 18 deep. The repair at detailed placement took
the resets to 24 deep, and the repairs after the clock tree hung the 20
loads of ``test_mode`` on strings up to 19 deep. Routed, ``scan_en`` was 51 deep
with 10.4 ns of insertion at the slow corner.

Fix
---

The stage ``fanout`` (``flow/scan_tree.tcl``) now runs between scan
stitching and detailed placement. For ``scan_en``, ``test_mode`` and the nine
synchronised resets it:

- finds the driver by query (the pad's core-side pin, or the bypass mux of
  each ``rst_sync`` in ``clk_rst``) and walks the buffers and inverters behind
  it to the sinks, keeping each sink's polarity;
- removes those repeaters;
- cuts the sinks by bisection into clusters of at most 8 loads and 600 um of
  half perimeter, puts a buffer at each cluster's centre, and clusters those
  buffers again until at most 8 remain;
- drives the top from a root buffer at its centre, which a buffer next to
  the pad or mux drives, with repeaters on any wire longer than 600 um;
- legalises, then grows each cell until the slew at its loads is under
  0.5 ns (with ``test_mode``'s case analysis lifted for this);
- checks fanout, slew and the Liberty limits of every tree net, and marks
  the 2,915 cells and 2,926 nets dont_touch.

Sinks behind an odd number of inverters (four gates on ``test_mode``) hang on
an inverter of their own. The first version drove the top straight from the
pad and stopped on its slew check (2.648 ns at ``scan_en_tree_4_1/A``).

Results
-------

``make fanout-report`` (``scripts/fanout_report.tcl``) gives the figures below,
for r08 run on its databases of detailed placement and of the final stage.
Insertion counts from the driver pin to each sink in shift mode, the later of
rise and fall, and spread is the latest less the earliest sink. Detailed
placement figures are on placement estimates, the routed ones on the r08
extraction. ``test_mode`` is timed with its case analysis lifted, since every
mode holds it.

Depth is the number of repeaters from the driver to the furthest sink, and a
chain a run of repeaters that each drive exactly one further repeater.

=========  =====  =========  =========  =========  =========  =========
net        sinks  depth r08  depth r08  depth r09  chain r08  chain r09
                  dplace     routed     dplace     dplace     dplace
=========  =====  =========  =========  =========  =========  =========
scan_en    11161  49         51         10         8          4
test_mode  20     3          19         7          1          3
core_rst   1381   24         19         6          5          3
bus_rst    1076   15         13         7          4          3
aclk_rst   82     6          10         5          4          2
port_rst0  2007   17         17         5          6          2
port_rst1  2007   15         17         6          5          3
port_rst2  2007   17         19         7          5          3
rclk_rst0  25     1          1          3          1          2
rclk_rst1  25     2          2          3          1          2
rclk_rst2  25     2          2          3          2          2
=========  =====  =========  =========  =========  =========  =========

Insertion and spread in ns, slow corner (1.08 V, 125 C) and fast corner
(1.32 V, -40 C):

=========  ============  ==============  ============  ============  ============  ============
net        slow r08      slow r08        slow r09      fast r08      fast r08      fast r09
           dplace        routed          dplace        dplace        routed        dplace
=========  ============  ==============  ============  ============  ============  ============
scan_en    9.473 / 9.15  10.409 / 10.26  4.176 / 0.81  4.024 / 3.90  4.382 / 4.33  1.902 / 0.45
test_mode  0.284 / 0.28  3.340 / 3.14    0.841 / 0.30  0.119 / 0.12  1.358 / 1.28  0.355 / 0.13
core_rst   4.467 / 4.29  3.500 / 3.33    2.896 / 0.68  1.948 / 1.88  1.466 / 1.40  1.276 / 0.33
bus_rst    3.811 / 3.37  3.148 / 2.79    2.807 / 0.67  1.577 / 1.40  1.313 / 1.16  1.170 / 0.28
aclk_rst   1.566 / 1.30  2.768 / 2.49    1.715 / 0.38  0.681 / 0.57  1.158 / 1.04  0.717 / 0.16
port_rst0  3.822 / 3.52  3.869 / 3.37    2.267 / 0.54  1.602 / 1.47  1.611 / 1.40  0.944 / 0.23
port_rst1  4.175 / 4.16  4.078 / 3.72    2.687 / 0.62  1.772 / 1.75  1.699 / 1.55  1.171 / 0.33
port_rst2  4.493 / 4.32  4.133 / 3.91    2.868 / 0.72  1.903 / 1.83  1.731 / 1.64  1.235 / 0.31
rclk_rst0  0.363 / 0.04  0.460 / 0.16    0.612 / 0.03  0.154 / 0.02  0.193 / 0.07  0.256 / 0.01
rclk_rst1  0.491 / 0.05  0.597 / 0.15    0.670 / 0.03  0.212 / 0.02  0.251 / 0.06  0.282 / 0.01
rclk_rst2  0.695 / 0.69  0.770 / 0.77    0.671 / 0.09  0.298 / 0.30  0.321 / 0.32  0.284 / 0.04
=========  ============  ==============  ============  ============  ============  ============

The three ``rclk`` resets were no chains. They get the same tree, so that
repair leaves them alone too, which costs them up to 0.25 ns of insertion.

The trees came through the clock tree and global routing stages of r09 with
every cell and net still dont_touch and every figure within 0.2 ns of the
table (``make build/flow/reports/groute.fanout.rpt``). ``test_mode`` stayed
7 deep, where r08's clock tree stage had made it 18.

=================================  =================  =================
figure (r09 commands)              r08                r09
=================================  =================  =================
setup, func and mbist, dplace      +0.10 ns           +0.14 ns
setup, shift, dplace               +1.94 ns           +4.81 ns
hold, every mode, dplace           -0.68 ns           -0.68 ns
setup, slow, after groute repair   +0.23 ns           +0.25 ns
hold, fast, after groute repair    +0.05 ns           +0.03 ns
cell area after dplace             1,064,782 um2      1,064,307 um2
overflow after global route        1 track            1 track
=================================  =================  =================

The hold figure at detailed placement is the phase memory's
``A_BIST_DIN[16]`` before the clock tree, as in r08. The shift setup path
from ``scan_en`` to the falling-edge MISO registers gained 2.9 ns.

``make check-floorplan`` passed (57.8%), as did ``make equivalence`` (both
steps exit 0), the scan shift simulation on the new placed netlist (eight
chains, 0 mismatches), the reset unknowns and SRAM path checks on it, and
``make early`` (SIGNOFF PARTIAL, 3 passed). With four threads, the fanout
stage took 6 s, detailed placement 6 s, the clock tree and global route
2 min 10 s, and each fanout report 5 s.

Not checked
-----------

- Detailed routing, the final stage, extraction and sign-off were not run on
  the new layout.
- The router's repair warns of 62 nets ahead of reset pins that switching
  neighbours could flip (RSZ-9971 at detailed placement, 0.73 of the supply
  on ``port_rst0_tree_root_net``), 61 to 64 at the clock tree and 45 after
  global routing. The worst are tree nets, which it would otherwise have
  buffered. r08 had 3 such nets after global routing and 5 after detailed
  routing. A slew aim of 0.3 ns with repeaters every 400 um only took the
  count to 49 at detailed placement. Sign-off has no noise check, and we have
  not judged these nets on routed wires.
- The SPI frame reset behind the ``spi_csn`` mux and the ``rst_n`` net in
  front of the synchronisers get no tree and still carry short strings of
  repair buffers (3 on the SPI reset).
- The stage's own limit checks were seen to fail only in the run above and in
  a scratch session with a fanout limit of 3; no bad database is kept for
  them.
