r15: failing cases on the 1.0 RTL
=================================

Before the RTL of release 1.1 changed, we ran the two faults it fixes on the
RTL of release 1.0 (commit 704f595, the same RTL as f72e083), in the
four-state simulator, and kept the runs as they are for 1.1.

M12 framing on payload that copies F
------------------------------------

``python3 scripts/bench_sim.py +test=ds2_mimic +rounds=20`` (208 s) ended in
``BENCH FAIL 1078 errors``, and the same run on random payload
(``+test=ds2_random +rounds=20``, 116 s) passed::

    round 20: 420 hunts, 37 false frames, 232 DS2s in their true frame
    FIGURE ds2_hunts_with_false_traffic 32
    FIGURE ds2_false_traffic_windows 844
    FIGURE ds2_not_reframed 188

=====================================  ==============  ==============
figure (1.0 RTL, 20 rounds)            ds2_random      ds2_mimic
=====================================  ==============  ==============
hunts                                  420             420
false frames (in hunts)                0               37 (34)
false frames held, mean and longest    none            121 us, 319 us
hunts with payload on the bus          0               32 (844 windows)
DS2s not in the true frame at 4 ms     0               188
true frame, mean and longest           1.74, 2.34 ms   2.35, 3.90 ms
=====================================  ==============  ==============

The true-frame times of ds2_mimic cover only the 232 DS2s that reached it
within the watch. Every F-like position is tried in bit order, and random M
bits pass the M search and the confirmation in about one visit in 16.

Full store on a word boundary
-----------------------------

Two checks were written against the interface specification's rule that an
overflow and an underflow each count one slip, and run on the 1.0 RTL.

Bench run collide holds the bus in reset for 260 us, so the stores are left
unread. It now expects a slip in every channel of ports 1 and 2 in the last
130 us, ``irq_n`` low again 12 words after the first overflow and ALARM bit
10 set again. On the 1.0 RTL it failed::

    bus reset: slips of the sampled channels in the first 130 us, 0:0 3:0 9:0 14:0 29:1 30:1 40:1 47:1 56:1 58:1 69:1 83:1
    ERROR second overflow in the bus reset: irq_n not 0 within 102 us
    ERROR bus reset: no slip in the 124 us after the first overflows, the full stores were taken as empty
    bus reset: channels of ports 1 and 2 with 0, 1, 2, 3, more slips in the last 130 us: 56 0 0 0 0
    BENCH FAIL 59 errors in test collide

The store unit bench (``tests/unit/es_ctrl_tb.sv``) fills three channels to
192 bits from each of the 12 word boundaries, then overflows or drains them.
On the 1.0 RTL all 72 cases failed, at the first read of a full store (an
underflow) and on the 13th word (no slip)::

    channel 0 from bit 0, drain: fetch of 8 bits gave 11111111, expected 11110001
    channel 0 from bit 0, overflowing word: write event, active 1, channel 30, fill 16; expected clear, 0, 30, 16
    es_ctrl_tb FAILED with 2797 errors, 72 of 72 cases

Both checks pass on the 1.1 RTL, as do ds2_mimic and ds2_random, with the
figures given in the interface specification, M12 framing.
