r21: the release 1.2 layout against release 1.1
===============================================

Release 1.2 recovers power and hold buffers at their causes, which run r20
found in the clock: the clock tree and the flops' clock pins took 44.6 of the
50.1 mW of release 1.1, 5,795 flops ran on the free clock, and 1,396 of the
1,609 hold buffers sat at SRAM pins. Four changes went in, each through the
unchanged floorplan, pad ring, macro placement and power grid scripts:

- Clock gates in the RTL (commits b12d915 to 40173c9) on the register groups
  that hold under an existing enable (doc/plan.rst, Clocks).
- A designed clk structure (flow/clock_tree.tcl, commits 123e2fe to 7718e30):
  a trunk from the pad in quarter splits, SRAM port taps and test clock mux
  taps on the trunk, each clock gate at the root of its own registers with a
  two-buffer tree below it, and groups balanced by pads (doc/plan.rst, Clock
  tree).
- The scan chains restitched by clock leaf once the tree stands
  (flow/scan_leaf.tcl, commit 3ab69fe).
- 70 clusters of spare gates for metal-only changes (flow/spares.tcl, commit
  890ffe7).

Before layout
-------------

The enable duty of every gate comes from ``scripts/enable_duty.py`` on the
bench's workload run on the RTL (715,407 clk cycles, 5.1 ms). The new gates
are open in 0.004% (counter stale bits) to 14% (mapper stages, bus FIFO) of
the cycles, and the store channel gates, which serve 1,260 flops, in 0.19%.
The table is in doc/plan.rst, Clocks.

The sign-off mutants ran on the gated RTL before any layout. Gates for each
queue entry, with the entries' own enable dropped, gave 25 of 30, one short
of the bar: a stuck bit of one smoother queue entry's write select survived,
and per-entry clocks turned the queues into memories that the mutant prover
cannot model. Each queue and the byte FIFO then got one gate opened by its
push, with the entries' write select kept, and the draw gave 27 of 30 (17 of
20 in control logic), with coverage 98.98% of lines and 97.90% of branches::

    signoff run signoff/haramosh.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out build/signoff/sources

``make equivalence-release`` proved the 1.2 synthesis netlist equal to the
1.1 RTL of commit 77636e0 at the ports in 1 min 45 s, with ``scan_en`` held
at 0 (an open test enable clocks the gated registers every cycle, which
changes ``spi_miso`` in shift). A netlist with one cell swapped failed it at
``u_ph.u_mem.A_DIN[8]``. Synthesis gave 42,408 logic cells against 44,149,
since the gates take over the enables' feedback muxes.

Clock structure
---------------

Three structures were built and measured on full layouts (doc/plan.rst,
Clock tree, has the last in detail):

=================================  ===========  ==========  ==========  =========
structure                          RTL          clock (mW)  all (mW)    hold cells
=================================  ===========  ==========  ==========  =========
1.1, the tree builder's own        1.1          15.95       50.10       1,609
gate copies of 8 registers, 123e2fe  1.1        26.27       60.33       683
gate-rooted groups, 7718e30        1.2 (gated)  11.75       27.40       137
=================================  ===========  ==========  ==========  =========

Copying every gate down to eight registers put each copy's clock pin, and
the trunk wire that reaches it, on the part of the tree that toggles every
cycle, so the gates saved nothing in the tree and the clock network grew by
10 mW. The same structure failed sign-off's clock slew (368.8 ps against
150 ps, behind a gate copy driving registers 260 um apart). The final
structure keeps each gate at the root of its registers, copied only where a
group spans more than 300 um, and its tree toggles only while the gate is
open. Its clock network splits into the ungated registers' trees (6.13 mW),
the trunk (3.18 mW), the gates' clock pins (1.09 mW), the trees behind the
gates (0.55 mW) and the SRAM and mux taps (0.49 mW).

Record run
----------

We merged the four changes and ran ``make THREADS=10 signoff
SIGNOFF_ARGS=--record`` on the working build at commit 49db2e8 (the stages
up to the final layout were those of the last clock structure's build, whose
inputs are equal, so the run started at the GDS; about 1 h 15 min with the extra
DRC run beside it). Sign-off passed and wrote the figures to
runs/signoff.csv::

    PASS  mutants      2 of 2 items passed, 2413 s
    PASS  faults       7 of 7 items passed, 239 s
    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt, levels, record

The mutants caught 27 of 30 (90%) and 17 of 20 in control logic, coverage
was 98.98% of lines and 97.90% of branches, and the seven planted faults
were caught, the framer's lost six-M-bit limit (m12_m_late_kept) by the
framer unit bench. The project's checks passed: ``EM PASS``, ``SCAN SHIFT
PASS`` (chain 6 now leads with the 32 falling-edge MISO flops and shifts in
1,412 cycles), both ``XPROP PASS``, ``SRAM paths: PASS`` and ``clock check:
pass`` (clk skew 215.9 ps slow, 109.3 ps fast, limit 250 ps).

``make frozen`` built the final layout of release 1.1 from commit 77636e0 in
``build/release-1.1`` (its final DEF has the release's SHA-256,
``9f14d96d...``) and compared the 1.2 layout with it::

    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes

Comparison
----------

The 1.1 figures come from runs r18 and r20, the 1.2 figures from this run;
hold buffers and clock trees from ``make hold-report`` and ``make
clock-tree-report`` on each final layout, power from sign-off's power check
on the workload (typical corner) split by ``make power-breakdown``.

==================================  ===============  ===============
figure                              1.1 (r18, r20)   1.2 (this run)
==================================  ===============  ===============
power (workload, typical)           50.10 mW         27.40 mW
clock network power                 15.95 mW         11.75 mW
sequential (flops)                  29.14 mW         10.78 mW
logic cells (synthesis)             44,149           42,408
clock gates                         170              308 (+164 copies)
spare cells (gates and ties)        0                1,190 (10,542 um2)
hold buffers                        1,609            110
hold cells with clock taps          20,831 um2       1,671 um2
utilisation start/placed/routed     56.7/58.4/60.9%  56.7/58.5/61.0%
wire length                         3,079,837 um     3,049,215 um
static IR drop, worst rail          0.49%            0.26%
EM, worst share of the limit        0.48             0.70 (a Metal1 rail)
scan chains                         1,413-1,414      1,413-1,414
==================================  ===============  ===============

Sign-off slack in ns, worst over all checks of the mode and corner; mbist
equals func in both releases:

=====================  ==========  ==========  ==========  ==========
mode, corner           1.1 setup   1.2 setup   1.1 hold    1.2 hold
=====================  ==========  ==========  ==========  ==========
func, slow             +0.267      +0.474      +0.284      +0.247
func, typical          +2.866      +3.017      +0.167      +0.163
func, fast             +4.214      +4.149      +0.095      +0.098
shift, slow            +4.546      +3.814      +0.284      +0.247
shift, typical         +7.136      +6.875      +0.167      +0.163
shift, fast            +8.550      +8.428      +0.095      +0.098
=====================  ==========  ==========  ==========  ==========

The worst setup path is still the phase memory's read-modify-write loop
(``B_DOUT[31]`` to ``A_DIN[27]``), now with 0.207 ns more. Its ports are
clocked from trunk taps instead of the tree's leaves, and the port A inputs
carry no hold buffers, since the SRAM clocks lead the launching registers.
The least output margins are 1.33 ns (``irq_n``, func, slow) and 1.98 ns of
hold (``add_v1``, fast), against 2.07 and 2.00 ns in 1.1; the port budgets
count from the mean clock arrival, which moved with the new tree. The worst
hold end is ``B_BIST_DIN[21]`` of the phase memory (+0.098 ns).

Power by unit in mW (clock tree, register clock pins, all):

======================  ==========================  ==========================
unit                    1.1                         1.2
======================  ==========================  ==========================
store controllers (6)   7.14, 13.35, 20.65          4.52, 5.05, 9.74
smoother                2.68, 5.85, 8.65            1.09, 1.00, 2.21
mapper                  1.29, 3.13, 4.61            0.44, 0.38, 0.98
counters                0.93, 2.08, 3.02            0.59, 0.76, 1.35
add bus interface       0.79, 1.43, 2.32            0.57, 0.60, 1.28
DS1 packers (3)         1.47, 0.52, 2.20            1.82, 0.52, 2.56
registers               0.52, 0.76, 1.28            0.35, 0.34, 0.68
DS2 demultiplexers      0.45, 0.46, 1.07            0.74, 0.46, 1.34
DS3 input stages        0.27, 0.47, 0.85            0.51, 0.47, 1.09
pads                    0, 0, 4.02                  0, 0, 4.02
======================  ==========================  ==========================

The packers, demultiplexers and input stages gained tree power: their gates
now sit behind the trunk's balance pads and group drive buffers, where 1.1
hung them on the tree builder's leaves. The 2,042 flops still on the free
clock (the store fetch pipelines, capture registers and the smoother's
stages, loaded every cycle) take 10.2 mW with their tree.

Hold buffers by class (the 1.2 hold cells also count 27 clock taps of
637 um2):

=============  =====  =====
class          1.1    1.2
=============  =====  =====
sram           1,396  30
scan_shift     168    10
shift_capture  40     70
other          5      0
all            1,609  110
area (um2)     20,831 1,034
=============  =====  =====

The SRAM buffers left are on BIST data and address pins, 29 of them at the
phase memory, in the fast scene. The scan links
with a capture lead of 150 ps or more fell from 136 to 11, and 8 links
carry a buffer. The shift captures rose from 40 to 70: 37 of them join two
domains, where the muxed trees of rclk0-2, aclk and sck arrive up to 0.13 ns
after the latest clk register in shift mode.

Clock trees (func, registers, derates removed):

============  =================  =================  ======  =====
clock         slow (ns)          fast (ns)          levels  cells
============  =================  =================  ======  =====
clk, 1.1      2.205 to 2.641     0.965 to 1.147     10-14   2,266
clk, 1.2      2.156 to 2.376     0.932 to 1.037     8-11    3,504
aclk, 1.1     1.580 to 1.631     0.649 to 0.669     8       51
aclk, 1.2     1.168 to 1.198     0.490 to 0.514     5       38
sck, 1.1      1.579 to 2.115     0.649 to 0.886     8-9     37
sck, 1.2      1.615 to 1.754     0.676 to 0.722     4-9     28
rclk0-2, 1.1  1.026 to 1.193     0.420 to 0.489     4-5     6-8
rclk0-2, 1.2  0.980 to 1.331     0.404 to 0.571     3-5     6-11
============  =================  =================  ======  =====

The clk register skew is 0.220 ns at the slow corner and 0.105 ns at the
fast corner (1.1: 0.437 and 0.182). The SRAM taps are designed offsets and
are set apart: the SRAM clocks arrive 1.08 to 1.38 ns (slow) and 0.45 to
0.61 ns (fast) from the pad, 0.8 to 1.3 ns before the registers at the
slow corner, and port A of the phase memory lags its BIST pin by 0.315 ns slow
and 0.131 ns fast. Every other port's functional and BIST clock pins come
from one tap and differ by 0 ps. Within the gated groups the skew is at most
0.145 ns at the slow corner but in two: the packer words (0.162 ns) and the
packer queue entries (0.154 ns). At the fast corner it is at most 0.078 ns.

The clk cells rose from 2,266 to 3,504, of which 998 are balance pads
(14,490 um2). They are clock tree cells and are not counted with the hold
cells. Levels fell from 10-14 to 8-11 and the latest register arrival from
2.64 to 2.38 ns.

Kit's extra DRC rules
---------------------

We ran the kit's DRC deck with its extra rules once on the 1.2 GDS of r21,
from a configuration of its own beside the record run::

    signoff run signoff/extra_drc.toml -j 2 --only drc --out build/signoff/extra_drc

The well, front-end and density decks found nothing. The back-end deck,
which here includes the kit's recommended rules, found 951 markers, all of
rule Pad.fR (a recommended Metal2 to TopMetal2 exit length of 7 um from a
pad): 583 on Metal2, 112 on TopMetal2 and 64 each on Metal3 to TopMetal1.
Every one lies in the pad ring, 143 to 370 um from a die edge, none in the
core. They come from the pad cells and bond pads of the ring, which every
release keeps as frozen since 1.0, so we list them and do not fix them; the
standard deck, which sign-off runs, passes with no waiver. The kit's maximal
deck, the slowest part, had run for over 1.5 hours on one core when this
release landed and had not ended, so its result is not known.

Not checked
-----------

- The gated-group skew target (150 ps at the slow corner) is missed by the
  packer words and queue entries after three structures. Region roots arrive
  0.07 to 0.15 ns earlier after routing than the placement estimate that the
  balance uses, by unequal amounts; balancing on the global route's
  parasitics was not tried.
- In shift mode the clk registers spread by 0.473 ns at the slow corner,
  because the muxed trees reach 2.50 ns there. No target covers shift, and
  scan shift and capture meet hold with the buffers counted above.
- The trunk has no non-default routing rule of its own.
- The worst electromigration share rose from 0.48 to 0.70 of the derated
  limit, on a VSS Metal1 rail from x 1,204 to 1,301 um at y 1,157 um, with
  VDD beside it at 0.64. The cells that draw on that rail were not listed.
