r41: make signoff of 1.7 on the 1.6 layout
===========================================

The bench of release 1.7 (run r40) found no fault in the 1.6 RTL, so rtl/,
flow/ and constraints/ stay at 1.6 and the design description, the bench
and the main configuration carry the new bench (DR-52). ``make THREADS=8
signoff SIGNOFF_ARGS=--record`` ran at commit 6cf1e77 and took 72 min 57 s.
It rebuilt the GDS and the views, because the checkout's files are newer
than the build's, and left every layout stage as it was::

    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  bench        20 of 20 items passed, 369 s
            note: the runs took 237 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 2034 s
    PASS  mutants      2 of 2 items passed, 2679 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       13 of 13 items passed, 620 s

The project's checks after it passed (scan shift, reset unknowns, SRAM
paths, clock skew, electromigration and the GDS comparison's bad cases).
The DEF (sha256 ba05a4c0…) and the GDS (5256a99d…) are equal to r38's, so
the layout is 1.6's. The die of 5,258,982 um² meets the new die-area goal of
at most 5,259,000 um².

==================================  ==================  ==================
figure                              1.6 (r38)           1.7 (r41)
==================================  ==================  ==================
setup, func and mbist, slow         +0.455 ns           +0.455 ns
hold, fast (shift / func, mbist)    +0.065 / +0.092 ns  +0.065 / +0.092 ns
IR drop                             0.28%               0.28%
logic cells                         37,038              37,038
mutants, all / control              26/30, 17/20        27/30, 17/20
coverage, lines / branches          99.02%, 97.67%      99.51%, 98.17%
bench runs in the report            123 s               237 s
bench_cycles (workload)             none                580,735
workload power                      26.66 mW            26.44 mW
clock network power                 11.15 mW            11.14 mW
switching / pad power               8.98 / 4.02 mW      8.82 / 3.87 mW
==================================  ==================  ==================

The power is the same chip on a shorter workload run. It takes its fill step
one superframe earlier and its window one superframe shorter (4.148 ms
against 5.109 ms), so the start-up, in which fewer channels run, weighs
more in the activity. The loop tests are in other runs and do not enter
the power figure.

Mutants
-------

The draw is 1.6's, since the RTL is unchanged. ``head_match[4]`` inverted
(mutant 30) is now caught by the seed 3 run, on the loop check. The
survivors and their causes:

======  ==========================================================  ==================================================
mutant  change                                                      cause
======  ==========================================================  ==================================================
21      ``u_stage.avg_filtered[15]`` stuck at 0                     never 1 (plan, Mutants that no run can catch)
22      bit 3 of the request FIFO's synchronised read pointer       needs ACLK above 35 MHz (same section)
        stuck at 0
27      ``scan_select`` stuck at 0 at the chain 1 scan-out mux      shows only in test mode with a byte out (same
                                                                    section)
91      ``half`` of port 0 DS2 2 never reset                        rewritten before any use (same section)
92      ``at_c3`` stuck at 0 in port 1 DS2 4                        needs payload that copies F, run ds2_mimic
101     ``searching`` inverted in ``m_late`` of port 1 DS2 1        framer unit bench on ``m_spoiled``
======  ==========================================================  ==================================================

A second draw, ``signoff run --only mutants --seed 2`` on the same sources
outside CI, caught 26 of 30 and 15 of 20 (no bar applies):

======  ==========================================================  ==================================================
mutant  change                                                      likely cause
======  ==========================================================  ==================================================
17      SPI request address bit 13 stuck at 0                       no run accesses an address with bit 13 set
26      ACLK inverted at the clock mux                              the bench drives and samples the bus half a
                                                                    period from the edge, so either edge passes in a
                                                                    simulation without delays
27      ``scan_en`` stuck at 1 in ``test_mode & scan_en``           shows only in test mode, like mutant 27 above
29      bit 6 of the counter memory's write data stuck at 0         no strobe interval counts 64 or more
93      ``tick`` of port 2's framer never reset                     not analysed
94      ``at_c3`` stuck at 0 in port 2 DS2 1                        needs payload that copies F, as mutant 92
95      ``slip_full`` never reset                                   not analysed
99      bit 1 of the hunt count of port 1 DS2 6 inverted            not analysed
100     a constant bit of the M count of port 0 DS2 2 inverted      not analysed
======  ==========================================================  ==================================================

Area and bit 15 of the average
------------------------------

The area report now runs through the routed database (0eea6bd). Routed
standard-cell area 985,896.0 um², equal to r38's. By unit, against the scan
netlist:

==============  ============  ============
unit            scan (um²)    routed (um²)
==============  ============  ============
es_ctrl         239,111       261,653
pack            138,941       156,881
demux           149,746       158,555
smoother        86,290        91,941
mapper          60,412        65,045
add_if          52,702        57,528
MBIST engines   37,427        43,971
cnt_ctrl        39,694        41,780
others          87,311        108,542
==============  ============  ============

Cells that drive no load have rows of their own: 13 cells, 88.9 um². They
are the trunk tap ``clk_trunk_1_1_1`` (23.6 um²), seven rebuffer
inverters (rebuffer2686, 2699, 2950, 3232, 3335, 3337 and 3342), already
unloaded after detailed placement, and five antenna diodes.

No net of the routed netlist equals ``avg_filtered[15]`` of ``u_stage`` or
``u_bypass`` or its complement; synthesis folded each into its output mux.
This was found by evaluating the cone from the cells' Liberty functions on
4,096 random vectors against a model written from ``smoother_update.sv``,
not by a proof. Twelve cells (112.5 um²) compute bit 15 of the phase
memory's write data, six (58.1 um²) bit 15 of the old word, and
``operand_avg[15]`` of the bypass register (sdfrbpq_2, 65.3 um²) holds that
bit, which is then always 0. They are listed for the next full-layer
revision.
