r40: the 1.7 bench, loop runs in both directions
=================================================

Release 1.6 (9236315) left the chip's main function half tested at the top
level. Every fill step of its bench raises the fill, so no run made a
negative justification, and no check compared a channel's justifications
with what its fill allows. The sign-off mutant ``head_match[4]`` inverted
(the store 4 bypass compare of the phase memory's read-modify-write)
survived, because only the assertions ``bypass_same_chan`` and
``no_conflict`` saw it. This run record covers the bench of release 1.7 on
the unchanged 1.6 RTL: the loop test, the loop check, the planted faults of
the bypass, the bench time and the second mutant draw. The plan's section
Verification, Loop runs, gives the figures that the runs are built from.

Loop runs
---------

The loop test was added to the three seeded realign runs of the run list,
which keep their test names, seeds and flags (DR-40). Figures from the
sign-off command's own bench (Verilator) on the 1.6 RTL:

==========================================  ==========  ==========  ==========
figure                                      seed 1      seed 2      seed 3
==========================================  ==========  ==========  ==========
port restarted                              0           1           2
row of every restart of that port           1           1           1
offset from the restart slot, bits          −25.1       −25.1       −25.1
first negative due / seen, superframe       6 / 6–8     6 / 7–8     6 / 6–8
first positive of the raised ports          4 / 5–6     4 / 7–9     4 / 5–6
due / seen, superframe
justifications of each channel in the run   1           1           1
superframes after the restart               8           10          8
simulated time added by the loop test       5.81 ms     7.18 ms     5.81 ms
==========================================  ==========  ==========  ==========

Seed 3 restarts at slots 299 to 365. COUNT over the loop test equals the
justifications decoded from the bus on every channel, with no slip and
every DS1 locked at the end. A longer trial run put the raised channels'
second positive justification 7 to 8 superframes after the first. Every
restart of the port under test came while the two realigning markers were
sent, so all 28 of its channels refilled through a realignment, and sent
all ones with nominal C bits meanwhile.

The loop check's filter interval was 3.3 bits wide on average and 5.8 at
most before its margin, and 5.3 and 7.8 with one bit added on each side.
A probe outside the bench compared the chip's own filter with the interval
over about 2,600 decisions. The filter lay outside it at two decisions of
the seed 2 run (channels 31 and 47), by up to 0.66 bits. The cause was not
found, and the margin covers it without explaining it.

The four-state simulator draws another payload from the same seed. In its
seed 3 run the first data bits of channel 71 after the refill were all ones,
so no restart point could be placed in the source, the monitor left the
channel out, and the test waited for it and failed (``port 2 restarted: 1
channels not tracked within 1500 us``). Since d7ba025 a channel left out is
not waited for and not named, at most two may be left out in a port, and its
DS1 data is still checked. The three loop runs then passed in the
simulator (42.3, 43.3 and 34.5 s).

Checks seen to fail
-------------------

* ``head_match[4]`` inverted, assertions removed (fault
  smoother_bypass_match_store4, seed 3 run)::

      ERROR loop: store 4 channel 76 (port 2 DS2 6 DS1 1) superframe 3: positive justification, residue 869 to 1131

  under Verilator, and channel 72 in the simulator.
* Bypass word taken from the memory output, assertions removed (fault
  smoother_bypass_stale_word, seed 3 run), in the simulator::

      ERROR loop: store 5 channel 82 (port 2 DS2 7 DS1 3) superframe 8: negative justification, residue 3404 to 3836

  Under Verilator the seed 2 run fails on store 5 channel 66 in superframe
  11 instead.
* C bits while refilling, with the expectation inverted in a copy:
  ``loop: store 2 channel 40 ...: C1 C2 = 10 while refilling``.
* First frame after the bus reset before E+8, expectation inverted: ``bus
  reset before E+8: frame 1 after the reset has phase 0``.
* Refill level changed in a copy: ``no restart point fits a refill of 96
  bits``.
* Named channels, due superframe shortened: ``no positive justification by
  superframe 4, due in 4``.

The head_match fault is caught in all three runs under Verilator. The stale
word shows only where the lost update was a decision's or a clear's, so its
catch rests on a coincidence of events in the run, and a change of the
bench can move it. With the negative count of the counter unit left out in
a copy (``KIND_NEG`` does nothing), the seed 1 run fails in the simulator on
every restarted channel with lines such as::

    ERROR loop: COUNT of channel 0 (port 0 DS2 1 DS1 1) is 0 slips, 0 negative, 0 positive; monitor saw 1 negative, 0 positive, slips expected 0

Coverage
--------

``signoff run --only design,bench,coverage`` on the twelve runs gives
99.51% of lines and 98.17% of branches (1.6: 99.02% and 97.67%). The
negative branch of the decision (``smoother_update.sv`` line 61), which 1.6
never reached, is taken. The same run on a copy of the design description
with the three loop runs alone leaves no point of ``smoother.sv`` uncovered,
so the bypass branch of the read-modify-write is taken in the runs whose
justifications the loop check judges. Traffic built to make back-to-back
events on one channel and on two channels of one store for every store was
not written: the bench cannot place a word completion on a given ``clk``
cycle, and the runs take the bypass by the events that the workload makes.

Bench time
----------

The runs print their simulated time and cycles at the end, and the sign-off
command takes ``FIGURE cycles`` as bench_cycles. Wall times from the
sign-off bench under Verilator: 1.6 from run r38 on a quiet machine, 1.7
with the planted faults running beside it (so slower per cycle):

=============================================  =============  ==============  ============  ===========
run                                            1.6 s / ms     1.7 s / ms      ACLK cycles   clk cycles
=============================================  =============  ==============  ============  ===========
workload                                       14.8 / 5.109   14.5 / 4.148    80,630        580,735
resets                                         6.1 / 2.069    6.8 / 2.069     40,228        289,742
reset_min                                      1.1 / 0.383    1.2 / 0.383     7,450         53,662
los                                            9.2 / 2.952    11.0 / 2.952    57,389        413,344
marker, realign, realign_twice, loop, seed 1   26.7 / 9.125   53.5 / 14.939   290,416       2,091,714
mbist                                          4.6 / 1.635    5.4 / 1.635     31,793        228,992
spi, realign, realign_twice, loop, seed 3      24.7 / 8.228   49.1 / 14.042   272,987       1,966,183
collide                                        5.9 / 1.942    5.8 / 1.678     32,615        234,910
cross_bus                                      1.2 / 0.397    1.5 / 0.397     7,721         55,612
cross_ds3                                      2.0 / 0.676    2.5 / 0.676     13,133        94,593
cross_spi                                      1.6 / 0.525    1.7 / 0.525     10,199        73,456
reframe, realign, realign_twice, loop, seed 2  24.9 / 8.182   57.7 / 15.363   298,667       2,151,143
all                                            123 / 41.22    210 / 58.81     1,143,228     8,234,086
=============================================  =============  ==============  ============  ===========

The build took 128 s apart from the runs. The workload takes its fill step
at the first slot 268 of a phase 2 frame and brackets one superframe from
phase 3 to phase 3, and collide runs the J1 trace collision while the ports
frame. Both keep every check and give the same DS3 streams bit for bit
(compared by a digest of each port's data and clock edges, instrumentation
not committed), which saves 1.22 ms. The loop tests add 18.81 ms. On 1.6's
quiet rate of about 335 us a second the twelve runs come to about 176 s,
against the target of 194 s plus the loop tests' 56 s.

A profile of the spi run puts 87% of the time in the design's evaluation,
9.5% in the simulator's scheduler, 1.3% in the bus monitor and 1.0% in the
three DS3 sources, so a coarser step of the sources could gain at most
about 1.2 s of the bench. ``wait_justified`` takes 16.9 ms of full traffic
in the six realign tests and stays as it is. The marker test now clears
ALARM before its 260 us of regular markers, so that the check judges them
(a misplaced marker sent into that wait read ALARM 0x200 and failed).

Not run or not checked
----------------------

* The second draw of the mutants (seed 2) is recorded in run r41.
* The time that ``E+8`` is reached assumes a write latency of four ``clk``
  cycles after the 48th SCK edge. It was not checked against the reset
  inside the chip.
* A third restart point (ones before a control bit) is not considered.
* The failure line for a channel with no restart point names its first
  data bit as ``ais_unit data bit``.
