r29: sign-off of the 1.4 layout
================================

The 1.4 layout of r28 went through ``make THREADS=8 signoff
SIGNOFF_ARGS=--record`` at commit 8978e6a: GDS, views and their read-back,
the sign-off command with the record, then the project's checks on the
routed netlist. A first run at commit 21f9326 failed the command's
electrical check on two SRAM pins::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_es5.u_mem/A_BIST_DIN[15] 0.6567 ns (at most 0.5952), u_core.u_es5.u_mem/B_BIST_DIN[15] 0.6219 ns (at most 0.5952)

Both pins hung behind a repair buffer (``sg13g2_buf_2``) that drove 0.15 pF
after the detailed route. That run was stopped. Commit a0a6966 repairs slew
and load in the routed repair stage as well as hold, which resized one cell
and added three buffers; the flow then listed no slew or load violator
inside the core, and the eco and final stages were run again. The second
run ended::

    PASS  electrical   28 of 28 items passed, 149 s
    PASS  slack        63 of 63 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 1801 s
    PASS  lvs          25 of 25 items passed, 1877 s
    PASS  faults       10 of 10 items passed, 281 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt, levels, record

The run took 1 h 3 min in all. Of the project's checks, the
electromigration check, the scan shift simulation through all eight chains
(``SCAN SHIFT PASS``, 300 to 302 bits compared at each scan-out, no
mismatch), reset unknowns, SRAM paths and the clock check passed. The GDS
comparison's bad case then stopped, because it moved an inverter by a name
that the 1.4 netlist no longer holds. Commit c6a750d moves a spare inverter
instead, and ``make check-gds-xor-case`` on the same layout passed: the
moved cell and the missing file fail, as they must. ``make frozen`` against
the final layout of release 1.2, built from its commit c4ac77f::

    PASS  frozen       3 of 3 items passed, 92 s
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes

The figures went to runs/signoff.csv; its ``haramosh-eco`` rows are still
those of 1.3 (r24).

1.3 and 1.4
-----------

Sign-off's figures; 1.3's are those of r24.

=====================================  =====================  =====================
figure (sign-off)                      1.3                    1.4
=====================================  =====================  =====================
setup, func and mbist, slow            +0.474 ns              +0.527 ns
setup, func, typical / fast            +3.017 / +4.149 ns     +2.961 / +3.997 ns
setup, shift, slow / typ / fast        +3.814 / +6.875 /      +3.244 / +6.578 /
                                       +8.428 ns              +8.289 ns
hold, func and mbist, slow / typ       +0.247 / +0.163 ns     +0.322 / +0.194 ns
hold, func and mbist, fast             +0.098 ns              +0.085 ns
hold, shift, slow / typ / fast         +0.247 / +0.163 /      +0.322 / +0.176 /
                                       +0.098 ns              +0.079 ns
power, workload, typical               27.401 mW              26.715 mW
clock network power                    11.750 mW              11.074 mW
cell area                              1,149,870 um2          1,131,830 um2
wire length                            3,051,999 um           3,080,102 um
vias                                   460,933                467,338
IR drop, worst rail                    0.26%                  0.25% (VDD)
electromigration, worst share          0.70 (VSS Metal1)      0.83 (VSS Metal1)
clock_skew_ns (shift, slow)            0.449 ns               0.233 ns
logic cells of the synthesis netlist   41,297 (no clock       42,231
                                       constraints)
=====================================  =====================  =====================

The worst setup path of 1.4 is the phase memory loop, ``u_ph`` B_DOUT[6] to
A_DIN[5], at +0.527 ns in func and mbist at the slow corner (+0.412 ns by
the flow's own timing). The worst electromigration share lies on the Metal1
rail at the root buffer and the two SRAM nodes, three ``sg13g2_buf_16``
side by side at the CLK pad (VSS, x 1,002 to 1,099 um, y 1,860 um), and on
VDD at the centre node (0.80); both stay below the derated limit. The clock
table, the hold cells by class, the SRAM leads and the reset nets of both
releases are in r28:

=============================  ===================  ===================
clk tree (clock tree report)   1.3                  1.4
=============================  ===================  ===================
levels to the registers        8 to 11              8 to 10
clock cells, area              4,067, 68,999.8 um2  3,125, 56,059.5 um2
balance pads                   998, 14,486.2 um2    90, 1,306.4 um2
insertion, slow                2.156 to 2.376 ns    2.128 to 2.331 ns
insertion, fast                0.932 to 1.037 ns    0.901 to 1.001 ns
register skew, slow / fast     0.220 / 0.105 ns     0.203 / 0.100 ns
largest group skew, slow       0.162 ns (packer     0.151 ns (march
                               words)               engines)
hold cells                     137, 1,671.1 um2     186, 1,838.0 um2
=============================  ===================  ===================

Views
-----

``make views`` wrote and read back every view of the 1.4 layout. ``make
views-compare OLD_VIEWS=<1.3 views>`` set them against the views of 1.3,
built at commit 54a4b12 with ``make eco-gds eco-views``:

==============================  ===========================================
view                            against 1.3
==============================  ===========================================
haramosh.gds                    differs
haramosh.lef                    differs in 33,101 lines (obstructions); size
                                and pin list equal
haramosh.v, haramosh_pwr.v      differ (389,386 and 419,370 lines)
haramosh_rc{min,nom,max}.spef   differ (6,300,004 lines each)
haramosh_func.sdc, _mbist.sdc   differ in 128 lines: the removed queue bank
                                bits and ``slip_bank``, the ACLK output
                                synchroniser, and the scan link bounds
                                now set on pins
haramosh_shift.sdc              equal
Liberty, three corners          differ (1,862 to 1,913 lines)
==============================  ===========================================

MBIST
-----

Gate simulation ran the bench's run mbist on the 1.4 synthesis netlist and
on the routed netlist, each from three random seeds and from all ones, and
all eight read ``MBIST took 4102 cycles``, within the limit of 5,000, on the
kit's behavioural SRAM models (an estimate for silicon).

Not run
-------

The release run from an empty clone of the release commit (``make signoff
SIGNOFF_ARGS=--release``) has not been made, and the tag v1.4 is not set.
