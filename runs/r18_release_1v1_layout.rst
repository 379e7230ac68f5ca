r18: the release 1.1 layout against release 1.0
===============================================

We rebuilt the chip from the 1.1 RTL (the M12 framer and store changes of
commits ae1d8b7 and 5031d69) through the unchanged floorplan, pad ring,
macro placement and power grid scripts, and ran ``make THREADS=10 signoff
SIGNOFF_ARGS=--record`` on the working build (commit c186eb9, 1 h 0 min with
the GDS fill). Sign-off passed and wrote the figures to runs/signoff.csv::

    PASS  faults       6 of 6 items passed, 115 s
    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's checks passed: ``EM PASS``, ``SCAN SHIFT PASS``, both
``XPROP PASS``, ``SRAM paths: PASS`` and ``clock check: pass``.

Two flow scripts needed a change on the way, both for the new netlist:

- The fanout stage stopped with ``a fanout tree misses its slew aim of
  0.5 ns`` (0.512 ns at two level-2 buffers of scan_en, behind a driver
  already at the largest size). The levels above the leaves now take six
  loads instead of eight (commit 116025a), and the worst tree slew is
  0.496 ns.
- The floorplan check failed on ``u_march_ph.b_capture[14] lies 59.1 um
  from u_ph B_DOUT[14]``. Synthesis had left an inverter pair in front of
  that register, which the placement repair took out after the capture
  registers were set down. Registers behind such a pair are now set down
  with the others (commit 96fd33e), and the farthest lies 16.7 um away.

Between this run and the release commit, sign-off's pad views moved from the
corners' extra views to the pad macro's own views (commit 3e4835a, see r16).
Sign-off's timing, power and IR on this layout with that configuration gave
the same setup and hold slack and 50.10 mW (``--only timing,power,ir``).

Comparison
----------

Release 1.0 figures come from r13 and r16 (sign-off slack by mode and
corner, with the platform's 1.35 V pad views, so rows whose worst path runs
through a pad differ by that too). Hold buffers and clock trees of 1.0 were
measured on the byte-identical 1.0 layout that r16 rebuilt, with the final
stage's extraction of 1.1, so both columns use one extraction.

==================================  ===============  ===============
figure                              1.0 (704f595)    1.1 (this run)
==================================  ===============  ===============
logic cells                         44,291           44,149
synthesis cells with buffers        46,259           45,953
hold buffers                        2,629            1,609
hold buffer area                    28,319 um2       20,831 um2
utilisation start/placed/routed     56.4/58.2/60.8%  56.7/58.4/60.9%
wire length                         3,102,050 um     3,079,837 um
power (workload, typical)           48.27 mW         50.12 mW
clock network power                 14.16 mW (29%)   15.95 mW (32%)
static IR drop, worst rail          0.45%            0.49%
scan chains                         1,386-1,387      1,413-1,414
==================================  ===============  ===============

Sign-off slack in ns, worst over all checks of the mode and corner; mbist
equals func in both releases:

=====================  ==========  ==========  ==========  ==========
mode, corner           1.0 setup   1.1 setup   1.0 hold    1.1 hold
=====================  ==========  ==========  ==========  ==========
func, slow             +0.089      +0.267      +0.282      +0.284
func, typical          n/a         +2.866      n/a         +0.167
func, fast             +4.285      +4.214      +0.095      +0.095
shift, slow            +4.163      +4.546      +0.203      +0.284
shift, typical         n/a         +7.136      n/a         +0.167
shift, fast            +8.422      +8.550      +0.095      +0.095
=====================  ==========  ==========  ==========  ==========

The typical corner of 1.0 was not kept from r13. The worst setup path of 1.1
runs from ``B_DOUT[2]`` of the phase memory to its ``A_DIN[22]``, the
read-modify-write loop that also set 1.0's worst slack (``A_DIN[27]``). The
worst hold end of 1.1 is ``B_BIST_REN`` of ``u_es5`` (+0.095 ns).

Hold buffers and clocks
-----------------------

``make hold-report`` and ``make clock-tree-report`` (run r17 gives the
method):

=============  =====  =====
class          1.0    1.1
=============  =====  =====
sram           1,676  1,396
scan_shift     784    168
shift_capture  163    40
other          6      5
=============  =====  =====

The difference lies in the global route stage's hold repair, as between r11
and 1.0: 927 buffers there in 1.0 and 151 in 1.1, after the setup repair of
that stage (853 against 135 hold buffers from its last pass). It also lies
in the scan links. The links whose capturing flop is clocked 150 ps or more
after the launching one went from 346 to 136, and those of 100 ps or more
from 1,860 to 1,050, with the chain order that the new netlist brought.

============  ===================  ===================  ======  ======
clock         insertion slow, ns   insertion fast, ns   levels  cells
============  ===================  ===================  ======  ======
clk, 1.0      2.48 to 2.93         1.02 to 1.21         11-14   2,298
clk, 1.1      2.20 to 2.64         0.96 to 1.15         10-14   2,266
aclk, 1.0     1.43 to 1.54         0.58 to 0.62         7       40
aclk, 1.1     1.58 to 1.63         0.65 to 0.67         8       51
sck, 1.0      1.71 to 2.22         0.69 to 0.91         8       25
sck, 1.1      1.58 to 2.11         0.65 to 0.89         8-9     37
rclk0-2, 1.0  1.09 to 1.74         0.44 to 0.71         5-8     9-13
rclk0-2, 1.1  1.03 to 1.19         0.42 to 0.49         4-5     6-8
============  ===================  ===================  ======  ======

The clk figures cover the tree and the gated branches in func, and the
insertion includes the phase memory's delayed port A. Cells count buffers,
inverters, clock gates and the test clock muxes. The clock network's power
is sign-off's clock group on the workload run (cell and wire power of the
clock tree, without the flops' own clock pins). For 1.0 it was taken by a
sign-off power run on the rebuilt 1.0 layout.

Not checked
-----------

- The typical corner of 1.0 and its IR drop per rail were not rerun.
- The frozen check against the 1.0 layout and the release run follow in r19.
