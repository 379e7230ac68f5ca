======================
Haramosh-VTM interface
======================

Haramosh-VTM takes three DS3 lines, removes their DS3 and DS2 stuffing, and
maps the 84 DS1s asynchronously into VT1.5s of three STS-1 SPEs, which it
drives onto a byte-wide add bus. An SPI port gives access to configuration,
status, alarms, counters and memory BIST. This note specifies what is seen at
the pins and registers. The inside of the chip is described in *Haramosh-VTM
plan*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 18 54

   * - port
     - dir
     - timed to
     - function
   * - ``clk``
     - in
     -
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 in scan shift and capture, 0 otherwise
   * - ``scan_en``
     - in
     - static, clk in shift
     - scan shift enable, 0 in functional operation
   * - ``ds3_rclk0`` to ``ds3_rclk2``
     - in
     -
     - DS3 line clocks, 44.736 MHz
   * - ``ds3_rdata0`` to ``ds3_rdata2``
     - in
     - rising ``ds3_rclkN``
     - DS3 NRZ data
   * - ``ds3_los0`` to ``ds3_los2``
     - in
     - asynchronous
     - loss of signal, active high
   * - ``add_aclk``
     - in
     -
     - add bus clock, 19.44 MHz
   * - ``add_mark``
     - in
     - rising ``add_aclk``
     - frame marker, high at slot 0
   * - ``add_data[7:0]``
     - out
     - rising ``add_aclk``
     - bus byte
   * - ``add_par``
     - out
     - rising ``add_aclk``
     - odd parity over ``add_data``
   * - ``add_pl``
     - out
     - rising ``add_aclk``
     - high for SPE bytes
   * - ``add_v1``
     - out
     - rising ``add_aclk``
     - high for V1 bytes
   * - ``spi_sck``
     - in
     -
     - SPI clock, mode 0, 20 MHz at most
   * - ``spi_csn``
     - in
     - rising ``spi_sck``
     - frame select, active low
   * - ``spi_mosi``
     - in
     - rising ``spi_sck``
     - serial data in
   * - ``spi_miso``
     - out
     - falling ``spi_sck``
     - serial data out, 0 outside read data
   * - ``cnt_strobe``
     - in
     - asynchronous
     - rising edge swaps the counter banks
   * - ``irq_n``
     - out
     - asynchronous
     - low while any enabled alarm is set

All clocks are mutually asynchronous. The scan roles of the pins are given in
section Test modes and scan.

Board timing
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - timing
   * - ``ds3_rdataN``
     - changes only between 2 ns and 10 ns after a rising edge of
       ``ds3_rclkN``
   * - ``add_mark``
     - changes only between 2 ns and 25 ns after a rising edge of
       ``add_aclk``
   * - ``spi_mosi``, ``spi_csn``
     - change only between 2 ns and 25 ns after a rising edge of
       ``spi_sck``. ``spi_csn`` falls at least 25 ns before the first
       rising edge of a frame.
   * - ``add_data[7:0]``, ``add_par``, ``add_pl``, ``add_v1``
     - valid 12 ns after a rising edge of ``add_aclk`` into 10 pF, held
       until the next edge. At the one edge that meets the start of a bus
       reset or an MBIST run, each output takes its byte's value or its
       idle value (see Where requests meet)
   * - ``spi_miso``
     - valid 12 ns after a falling edge of ``spi_sck`` into 10 pF
   * - ``ds3_losN``, ``rst_n``, ``cnt_strobe``, ``irq_n``
     - asynchronous
   * - all ports in shift mode
     - inputs change between 2 ns and 10 ns after a rising edge of ``clk``,
       outputs are valid 12 ns after it

Pads
----

The package is a 64-pad QFN with 16 pads a side, 32 signals and 8 each of
VDD, VSS, IOVDD and IOVSS. Inputs use sg13g2_IOPadIn, outputs
sg13g2_IOPadOut16mA, supplies sg13g2_IOPadVdd, sg13g2_IOPadVss,
sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss.

====  ==============  ==============  ================  ========
pos   west, N to S    north, W to E   east, N to S      south,
                                                        W to E
====  ==============  ==============  ================  ========
1     ``ds3_rclk0``   ``scan_en``     ``add_data[7]``   VDD
2     ``ds3_rdata0``  ``test_mode``   ``add_data[6]``   VSS
3     ``ds3_los0``    VDD             ``add_data[5]``   IOVDD
4     IOVDD           VSS             ``add_data[4]``   IOVSS
5     VDD             ``rst_n``       ``add_par``       VDD
6     VSS             IOVDD           ``add_pl``        VSS
7     IOVSS           ``clk``         ``add_aclk``      IOVDD
8     ``ds3_rclk1``   IOVSS           ``add_mark``      IOVSS
9     ``ds3_rdata1``  ``cnt_strobe``  ``add_v1``        VDD
10    ``ds3_los1``    ``irq_n``       ``add_data[3]``   VSS
11    VDD             VDD             ``add_data[2]``   IOVDD
12    VSS             VSS             ``add_data[1]``   IOVSS
13    IOVDD           ``spi_sck``     ``add_data[0]``   VDD
14    ``ds3_rclk2``   ``spi_csn``     IOVSS             VSS
15    ``ds3_rdata2``  ``spi_mosi``    IOVDD             IOVDD
16    ``ds3_los2``    ``spi_miso``    IOVSS             IOVSS
====  ==============  ==============  ================  ========


Channels
========

The 84 DS1 tributaries are numbered c = 28·port + 4·(ds2 − 1) + (ds1 − 1),
from 0 to 83, where port is 0 to 2, ds2 is 1 to 7 and ds1 is 1 to 4. DS3
port n feeds STS-1 number n+1 of the bus (STS-1 index n below), and DS1 k of
DS2 m is carried in VT k of VT group m. The counter of channel c is COUNT[c].


DS3 input
=========

``ds3_rdataN`` is sampled on the rising edge of ``ds3_rclkN``. The chip only
frames and demultiplexes. It checks no parity and forwards each DS1 bit by
bit, so DS1 framing passes through untouched.

M23 frame
---------

An M-frame has 4,760 bits in 7 subframes of 8 blocks. A block is one overhead
bit followed by 84 payload bits. Payload bit j (0 to 83) of a block belongs to
DS2 (j mod 7) + 1. The overhead bits of subframe s (1 to 7) are, by block:

=====  =====  =====  =====  =====  =====  =====  =====
1      2      3      4      5      6      7      8
=====  =====  =====  =====  =====  =====  =====  =====
Y_s    F1     C1     F2     C2     F3     C3     F4
=====  =====  =====  =====  =====  =====  =====  =====

F1 = 1, F2 = 0, F3 = 0 and F4 = 1. Y_s is X1, X2, P1, P2, M1, M2, M3 for s =
1 to 7, with M1 M2 M3 = 0 1 0. X and P are not checked. When the majority of
C1, C2 and C3 of subframe s is 1, payload bit j = s − 1 of block 8 of
subframe s (the first bit of DS2 s after F4) is a stuff bit and is dropped.

M12 frame
---------

A DS2 M-frame has 1,176 bits in 4 subframes of 6 blocks. A block is one
overhead bit followed by 48 payload bits. Payload bit j (0 to 47) belongs to
DS1 (j mod 4) + 1, and DS1s 2 and 4 are sent inverted. The overhead bits of
subframe s (1 to 4) are, by block:

=====  =====  =====  =====  =====  =====
1      2      3      4      5      6
=====  =====  =====  =====  =====  =====
M_s    C1     F0     C2     C3     F1
=====  =====  =====  =====  =====  =====

F0 = 0 and F1 = 1. M1 to M4 are 0 1 1 X, and X is not checked. When the
majority of the C bits of subframe s is 1, payload bit j = s − 1 of block 6 of
subframe s is a stuff bit and is dropped.

Framing
-------

The DS3 framer hunts for the F bits, then for the M bits:

* Hunt. An F candidate comes every 170 bits at a candidate position. The
  first two candidates fix the place in the F1 F2 F3 F4 = 1 0 0 1 cycle, and
  each later candidate must differ from the one two before it. Eight
  candidates in a row, the first two included, find F. Eight adjacent
  positions are tested together. When all eight have failed, the next eight
  positions are tested, starting at once. When several positions pass, the
  first in bit order is taken.
* M search. The Y bits of the following subframes are watched. When the last
  three read 0 1 0, the last was M3 and the port is in frame. The rest of
  subframe 7 is the first payload passed. F errors count during the M search
  as below.
* Out of frame. Two F-bit errors among the last four F bits, M1 M2 M3 wrong
  in two consecutive M-frames, or ``ds3_losN`` high send the framer back to
  the hunt from the next bit. No DS2 bits are passed while out of frame.

A DS3 port is in frame within 2 ms of the start of a clean signal.

M12 framing
-----------

Each DS2 demultiplexer frames on its own stream. An F ring looks for positions
that carry the F pattern, and a candidate check qualifies one of them at a time
on its M and C bits while the ring sweeps on. Only the candidate check puts the
DS2 in frame.

* F ring. F0 and F1 give an F candidate every 147 bits at a candidate
  position. Sixteen adjacent positions are tested together. The first
  candidate of a position fixes its phase, and each later candidate must be
  the complement of the one before it. A position that has alternated for
  eight candidates in a row (one M-frame) is taken at its next candidate of
  value 1, which then counts as F1, as soon as the candidate check is free.
  Until then it waits in the ring and is still tested. When every position of
  the window has failed or been taken, the next sixteen positions are tested,
  starting at once. The ring keeps sweeping while a candidate is checked and
  stops once the DS2 is in frame.
* M search. The candidate check counts the frame from the taken F1 and watches
  the M bits, 49 bits after each F1. When the last three read 0 1 1, the last
  was M3. The true M bits show 0 1 1 within the first six M bits, so the
  candidate is dropped when six have passed without it.
* Confirmation. M1 M2 M3 of each following M-frame must read 0 1 1, or the
  candidate is dropped. The DS2 goes in frame at the first confirmed M-frame
  when C1, C2 and C3 of every subframe since the take were equal, and at the
  fifth otherwise. The rest of subframe 3 of that M-frame is the first payload
  passed.
* Drops. A single F-bit error drops the candidate. A candidate with unequal C
  bits in a subframe gives way to the next position that the ring takes while
  its M3 is not yet located. The ring is not restarted by a drop.
* Out of frame. Once in frame, two F-bit errors among the last four F bits,
  or M1 M2 M3 wrong in two consecutive M-frames, send the demultiplexer back
  to the hunt from the next bit. A true frame without bit errors never fails
  either test.

No payload bits are passed before the DS2 is in frame, and STATUS and ALARM
show the in-frame state only.

A DS2 sees data only while its DS3 is in frame, and the bits of a DS3
outage are lost to it, so its frame does not outlast one. While the DS3 is
out of frame each of its seven DS2s is out of frame, from the cycle after
the DS3 goes out, with its F ring and candidate check cleared. It hunts
afresh on the first bits after the DS3 is back in frame, and nothing from
before the loss counts towards the new frame.

The C bits are not part of the framing pattern. We use them because payload
that copies F at one position does not copy them as well. The C bits of a true
subframe are equal, while those of a false position are three payload bits of
one DS1. The slower confirmation lets a line with C-bit errors frame all the
same.

False frames
~~~~~~~~~~~~

Payload in which one DS1 bit in 36 alternates like F passes the ring. The bit
sits still in the M12 frame between stuff bits of its DS1, so each DS2 shows
four F-like positions besides the true one. Only the candidate check tells
them apart. We take its M and C bits as random and derive the chance that
such a candidate goes in frame:

* The M search passes with probability 31/64. The first 0 1 1 ends at M bit
  n = 3, 4, 5 or 6 with probability 1/8, 1/8, 1/8 and 7/64.
* Each confirmation passes with probability 1/8.
* The three C bits of a subframe are equal by chance with probability 1/4. At
  the first confirmation the C bits of n + 3 subframes have been checked.

Going in frame at the first confirmation with equal C bits then has
probability Σ P(n) · 8⁻¹ · 4⁻⁽ⁿ⁺³⁾ = 5.1·10⁻⁶, and at the fifth confirmation
31/64 · 8⁻⁵ = 1.5·10⁻⁵. A taken candidate on such payload thus goes in frame
with probability 2.0·10⁻⁵. The figure ignores that
a stuff bit of the DS1 moves the F-like bit by four bits, at about every third
M-frame, while acceptance needs at least two M-frames after the take. A
position of random payload passes the ring with probability 2⁻⁷ (about once in
a sweep of the 146 payload positions) and then also needs sixteen more F bits
right, which leaves it far below this figure.

Reframe time
~~~~~~~~~~~~

The time to the true frame is made up of three parts:

* the sweep of the ring up to the window that holds F,
* seven or eight candidate periods in that window up to the F1 that is taken
  (1,029 to 1,176 bits, 163 to 186 us), and
* the candidate check. From the take, the first M bit comes 49 bits on, M3 is
  located at the third to sixth M bit, and the confirmation comes four
  subframes later. That is 1,813 to 2,695 bits, or 287 to 427 us and 357 us on
  average.

A window of random payload ends when its last position fails, after about six
candidate periods. The longest hunt is that of a stream which starts one bit
after F, because the ring then tests all 146 payload positions first. A
position that copies F holds its window for the full eight candidates and
then occupies the candidate check for about 140 us, which the sweep
overlaps. The bit-level model of the hunt (``model/m12_framer.py``) gives for
streams started one bit after F, as in the bench:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - payload, 10,000 model hunts each
     - mean
     - 99.9 %
     - longest
   * - random
     - 1.65 ms
     - 2.01 ms
     - 2.15 ms
   * - one DS1 bit in 36 copies F
     - 1.86 ms
     - 2.31 ms
     - 2.50 ms

No model hunt went in frame on a false position, in 18,458 takes on random
payload and 45,892 on payload that copies F. A DS2 is in its true frame within
3 ms of the start of a clean DS2 stream with either payload.

With one C bit wrong in every subframe, every candidate takes the slow
confirmation, four M-frames longer. In 1,000 model hunts on random payload the
true frame then came after 2.48 ms on average and 4.85 ms at the longest. The
top-level bench does not hunt under C-bit errors. The framer unit bench does,
and in its three hunts the framer went in frame at the model's bit
(*Haramosh-VTM plan*, section M12 framer unit bench).

Measured figures
~~~~~~~~~~~~~~~~

We ran the bench runs ds2_random and ds2_mimic at 20 rounds in the four-state
simulator, on the previous rule (commit f72e083) and on this one (commit
ae1d8b7). Every M12 stream restarts one bit after an F bit, and the watch
lasts 4 ms.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - ds2_random, f72e083
     - ds2_mimic, f72e083
     - ds2_random, ae1d8b7
     - ds2_mimic, ae1d8b7
   * - hunts
     - 420
     - 420
     - 420
     - 420
   * - false frames, in hunts
     - 0
     - 37 in 34
     - 0
     - 0
   * - false frames held, mean and longest
     - none
     - 121 us, 319 us
     - none
     - none
   * - hunts with payload on the bus, windows
     - 0
     - 32, 844
     - 0
     - 0
   * - DS2s not in their true frame at the end of the watch
     - 0
     - 188
     - 0
     - 0
   * - true frame after the stream start, mean and longest
     - 1.74 ms, 2.34 ms
     - 2.35 ms, 3.90 ms
     - 1.66 ms, 2.04 ms
     - 1.87 ms, 2.29 ms

The measured times agree with the model within 20 us in the mean. Both runs
gave the same figures again on the RTL of release 1.1 with the store change
(commit 06d67a6).

Out of frame
------------

A DS3 that is out of frame, or a DS2 that is out of frame or still checking a
candidate, passes no bits to its DS1s. The stores are not told. Each channel
goes on sending the bits its store holds, about 96 when the loss comes in
steady state, so for about 60 us. Its store then runs dry, which counts a
slip and sets ALARM bit 10, and the channel carries AIS with nominal
justification while it refills. After a loss in steady state, data returns
96 bits (about 62 us) after the frame does. After a DS3 loss of frame that
is the DS2's frame, which its hunt finds once the DS3 is back (see M12
framing). Up to 15 bits that a DS1 had received towards its next store word
when the frame was lost are sent ahead of the first bits after the frame
returns. A loss of frame while a channel refills leaves the bits already
written in its store. They are sent ahead of the first bits after the frame
returns, and data returns when 96 bits have been written in all.

Loss of signal
--------------

``ds3_losN`` is asynchronous, because a line interface may stop RCLK on loss
of signal. It is synchronised into ``clk`` and takes the port out of frame
within 4 ``clk`` cycles of rising, whether RCLK runs or not. Data arriving
while LOS is high is ignored. STATUS shows LOS through the same synchroniser.
No reset clears the synchroniser, so it follows the pin through ``rst_n``, a
port reset and an MBIST run, as long as ``clk`` runs. A port frames again
after LOS falls, within the bounds above.


Add bus
=======

Timing
------

The bus carries one byte per ``add_aclk`` cycle, 2,430 slots per 125 us
frame. ``add_mark`` is high during slot 0. The rising edge that samples the
marker high is the edge of slot 0, and slot n's edge follows n edges later.
The byte of slot n is loaded into the output registers at the fourth rising
edge after the edge of slot n, so a byte leaves exactly 4 ACLK cycles after
its marker position is sampled. The bus has no back-pressure.

Each byte comes with ``add_pl`` (1 for an SPE byte), ``add_v1`` (1 for a V1
byte) and ``add_par``, which makes the number of ones in ``add_data`` and
``add_par`` odd. An idle byte has ``add_data`` = 0x00, ``add_pl`` = 0,
``add_v1`` = 0 and ``add_par`` = 1.

Slots
-----

Slot n (0 to 2,429) lies in row r = n / 270 and column n mod 270. The three
STS-1s are byte interleaved as in an STS-3. Column mod 3 is the STS-1 index
(the DS3 port), and column / 3 is the STS-1 column (0 to 89).

* STS-1 columns 0 to 2 are transport overhead. Their bytes are 0x00 with
  ``add_pl`` = 0 and are filled in downstream.
* STS-1 columns 3 to 89 are the SPE, columns j = 0 to 86, all with
  ``add_pl`` = 1. The SPE assumes a fixed STS pointer of 522, so J1 is the
  first SPE byte of row 0.
* SPE column 0 is the path overhead. Columns 29 and 58 are fixed stuff
  (0x00).
* Each other SPE column belongs to a VT1.5. Its VT number is v = j − 1 −
  (j > 29) − (j > 58), from 0 to 83, where a comparison counts 1 when true.
  Its group is g = v mod 7 (DS2 g+1), its
  VT in the group is t = (v / 7) mod 4 (DS1 t+1), and its VT column is
  v / 28 (0 to 2). The channel is c = 28·sts + 4·g + t. The VT byte index is
  b = 3·r + VT column, from 0 to 26.

The frame phase (0 to 3) and a frame count mod 16 advance at each slot 0.
Both are 0 in the first frame after the bus is aligned.

Path overhead
-------------

======  =====  ==========================================================
row     byte   value
======  =====  ==========================================================
0       J1     J1_TRACE byte number (frame count mod 16)
1       B3     even BIP-8 over the 783 bytes of the previous SPE of this
               STS-1 as sent, rows 0 to 8, columns 0 to 86, B3 included
2       C2     0x02
3       G1     0x00
4       F2     0x00
5       H4     0xFC + frame phase
6 to 8  Z3-Z5  0x00
======  =====  ==========================================================

The B3 accumulators start at 0, so the first SPE after a bus reset carries
B3 = 0x00. The first B3 after a realigning marker covers a cut SPE and is
not defined.

VT1.5
-----

A VT1.5 superframe is four frames, frame phases 0 to 3, with 27 bytes per
frame. The VT pointer is fixed at 78, so V5 follows V1.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - b
     - phase 0
     - phase 1
     - phase 2
     - phase 3
   * - 0
     - V1 = 0x6C, ``add_v1`` = 1
     - V2 = 0x4E
     - V3 = 0x00
     - V4 = 0x00
   * - 1
     - V5
     - J2 = 0x00
     - Z6 = 0x00
     - Z7 = 0x00
   * - 2
     - 0 0 0 0 0 0 I 0
     - C1 C2 0 0 0 0 I 0
     - C1 C2 0 0 0 0 I 0
     - C1 C2 0 0 0 S1 S2 0
   * - 3 to 26
     - 8 data bits
     - 8 data bits
     - 8 data bits
     - 8 data bits

Control bytes are shown from bit 7 to bit 0. V1 and V2 carry NDF 0110, size
bits 11 and pointer 78. V5 is BIP-2 in bits 7:6, then REI 0, RFI 0, signal
label 010 (asynchronous) and RDI 0. BIP-2 bit 7 is even parity over bits 7, 5,
3 and 1, and bit 6 over bits 6, 4, 2 and 0, of each byte of the previous VT
SPE as sent: bytes b = 1 to 26 of the four phases (104 bytes), from V5 of
phase 0 to the last data byte of phase 3. The first V5 after a bus reset
carries BIP-2 = 00. The first BIP-2 after a realigning marker covers a cut
VT SPE and is not defined.

Data bits are taken from the channel's DS1 stream in the order received and
placed in the order sent, the first in bit 7 of a data byte. I is a data bit.
The justification of the superframe sets the remaining bits:

=============  ===  ===  ==========  ==========  ============
justification  C1   C2   S1          S2          data bits
=============  ===  ===  ==========  ==========  ============
nominal        1    0    0           data        772
positive       0    0    data        data        773
negative       1    1    0           0           771
=============  ===  ===  ==========  ==========  ============

In phase 3, S1 carries its bit before S2. The justification of a superframe
is decided while its V5 is built and holds for the C bits of phases 1 to 3
and for S1 and S2 of that superframe only (see Justifications across a
realignment). The three copies of C1 and of C2 always agree. A channel
that is refilling carries all ones in its data bits with nominal
justification (DS1 AIS). A channel that starts refilling during a
superframe keeps the C bits decided at that superframe's V5, so the copies
still agree, and is nominal from the next superframe on.

Marker alignment
----------------

Before the first marker after a reset of the bus, the outputs are idle and
nothing is requested from the core. The first marker aligns the slot
counter. Slots 0 to 3 of that first frame go out idle, and real bytes start
with slot 4.

A marker at the slot where the counter expects slot 0 changes nothing. A
marker anywhere else realigns the counter: that edge becomes slot 0, the
frame phase and frame count advance as at a normal slot 0, and the bytes
already requested for the old alignment are dropped. With the realigning
edge at E, the byte loaded at E itself still belongs to the old alignment,
because the marker is only known once it has been sampled. The outputs at
edges E+1 to E+7 (the bytes of new slots 2427 to 2429 and 0 to 3) are idle, and from E+8
on the bytes follow the new alignment. A missing marker at slot 0 is bridged, and the counter
runs on. Both a misplaced and a missing marker set ALARM bit 9.

Justifications across a realignment
-----------------------------------

Every marker sampled while the bus runs that is not at the expected slot 0
starts a new frame and advances the frame phase, markers at the idle edges
E+1 to E+7 of an earlier realignment included. Each frame of phase 0 starts a
superframe, whether a normal slot 0 or a marker began it. The request for
slot n is made at the edge of slot n − 3, and the byte of slot n goes out at
the edge of slot n + 4. With the realigning marker sampled at the edge of old
slot s (1 to 2429), the old alignment's requests therefore reach slot s + 3,
and its bytes of slots s − 3 to s + 3 are dropped. Those requests stand
although their bytes are dropped: a V5 byte requested among them is decided
by the smoother and counted. The new alignment's requests start at slot 4.

A channel's justification is decided when its V5 byte of the superframe's
phase 0 frame is requested (V5 bytes lie in slots 99 to 182), and it holds
only for that superframe: for the channel's C bits in phases 1 to 3 and its
S bits in phase 3. The first request of each phase 0 frame sets every
channel back to nominal. A channel whose V5 byte was not requested in the
current superframe, because a marker ended its phase 0 frame first, has no
decision there and sends nominal C and S bits (C1 1, C2 0, S1 0, S2 data,
772 data bits). A nominal superframe counts as no justification, so COUNT
and the smoother's fill see nothing for it, and every justification on the
bus is one that the smoother decided, COUNT counted and the fill loop saw.
From the next phase 0 frame on, every channel decides at its V5 again.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - realigning marker
     - cut superframe
     - superframe after
   * - phase 0, old slot s of 1 to 95 (before the first V5 request)
     - no channel decides and no V5 byte is sent. Every channel sends
       nominal C and S bits in the phases that follow
     - every channel decides at its V5
   * - phase 0, s of 96 to 178 (inside the V5 requests)
     - channels whose V5 lies in slots 99 to s + 3 decide and send that
       justification in the phases that follow (their V5 bytes from slot
       s − 3 on are dropped). The others send nominal C and S bits
     - every channel decides at its V5
   * - phase 0, s of 179 to 2429 (after the last V5 request)
     - every channel has decided and sends its justification in the
       phases that follow
     - every channel decides at its V5
   * - phase 1 or 2, any slot
     - the superframe's decisions stand. C and S bits of the dropped and
       idle slots are not sent; the later ones carry the decision
     - every channel decides at its V5
   * - phase 3, any slot
     - the new frame is phase 0 and starts the next superframe. S bits of
       the dropped and idle slots are not sent
     - the new phase 0 frame is that superframe: every channel decides at
       its V5
   * - two or three markers in one superframe, one of them inside E+1 to
       E+7 of the one before
     - each marker advances the phase. The outcome follows from the last
       phase 0 frame: channels whose V5 was requested in it send their
       decision, the others nominal bits. Markers that reach phase 0 again
       start a new superframe there
     - every channel decides at its V5
   * - a second realignment in the next frame, before or inside the V5
       requests
     - the first cut superframe as above. If the second marker cuts a
       phase 0 frame, its superframe is as the first three rows say
     - every channel decides at its V5
   * - a bus reset asserted in ``clk`` just before any of the edges E+1 to
       E+8
     - the outputs go idle and every channel returns to nominal; nothing
       of the cut superframe is sent again
     - the first marker after the reset aligns the bus at phase 0, and
       every channel decides at its V5
   * - a realignment while a channel refills
     - the refilling channel sends all ones with nominal justification;
       the other channels as the rows above say
     - nominal while it refills


Elastic stores
==============

Each channel has an elastic store of 192 bits. Writing follows the DS1 bits
arriving from the demultiplexer, reading follows the VT1.5 mapping, and the
smoother steers the justifications so that the fill stays near 96 bits.
In steady state the net rate of positive justifications equals the DS1 rate
offset against the nominal 772 bits per superframe (0.077 a superframe at
+100 ppm), and across ±100 ppm the fill stays within about 20 bits of the
centre. Positive and negative justifications are counted per channel.

After a reset of its port, after loss of signal and after loss of frame, a
channel refills. While refilling it sends all ones with nominal
justification, and nothing is counted for it. When 96 bits have been
written (about 62 us of DS1 data) reading starts, and the smoother starts
from that fill, so the loop begins at the centre without an error. The mean
fill then depends on the row in which reading restarts, since row 0 reads no
data. A restart early in row 1 leaves it about 25 bits below the centre, and
the loop takes that out with negative justifications, the first about six
superframes after the restart (*Haramosh-VTM plan*, Loop runs).

A slip is recorded, and counted, in two cases:

* Underflow: a read asks for more bits than the store holds. The read returns
  all ones, the unread bits are dropped and the channel refills. A port that
  loses its signal or its frame stops writing, so each running channel of
  that port underflows once, about 62 us later, and then refills.
* Overflow: a word arrives while the store holds more than 176 bits. The
  unread bits are dropped, the new word is kept and the channel refills from
  16 bits.

A full store and an empty one are told apart at every read position. A word
that arrives at 176 bits fills the store to 192 bits without a slip, a read
then returns the oldest bits, and the next word overflows.

Two slips of one channel are at least 90 us apart, the time of a refill.
While the bus is held in reset nothing is read, so a bus reset longer than
about 70 us makes the running channels overflow. Each of them then refills
from 16 bits and overflows again every 192 bits (about 124 us) until the
reset ends, and every overflow counts one slip.


SPI port
========

The SPI port is a mode 0 slave. ``spi_sck`` idles low, ``spi_mosi`` is
sampled on rising edges and ``spi_miso`` changes on falling edges. A frame
runs from ``spi_csn`` falling to ``spi_csn`` rising. Bits are sent MSB first,
and bit k of a frame is the bit sampled at the k-th rising edge.

============  =====================================================
bits          content
============  =====================================================
1             R, 1 for a read, 0 for a write
2 to 16       word address, 15 bits
17 to 48      write data, 32 bits (write frames)
============  =====================================================

* A write is issued at the 48th rising edge. Later bits are ignored, and a
  frame with fewer than 48 edges issues nothing.
* A read is issued at the 16th rising edge. Edges 17 to 24 are the
  turnaround, with ``spi_miso`` at 0. Data bits 31 to 0 are driven on the
  falling edges after rising edges 24 to 55, so the master samples them at
  rising edges 25 to 56. ``spi_miso`` is 0 everywhere else. Reads have no
  side effects, so a read frame cut short changes nothing.
* ``spi_csn`` must stay high for at least 100 ns between frames, and it must
  be high while ``rst_n`` rises.
* An access takes effect within 16 ``clk`` cycles of the edge that issues
  it. A read returns the register as it was at that moment.
* While ``rst_n`` is low the port accepts no frame.


Registers
=========

Registers are 32 bits wide at 15-bit word addresses. Unlisted addresses read
0 and ignore writes, and so do the unlisted bits of a register. Writes to
read-only registers are ignored.

==============  ================  ======  ============  ==========================
address         name              access  reset         content
==============  ================  ======  ============  ==========================
0x000           ID                RO      0x56544D31    chip identity
0x001           CONTROL           RW      0x00000000    soft resets
0x002           STATUS            RO                    live status
0x003           ALARM             RW1C    0x00000000    latched events
0x004           IRQ_ENABLE        RW      0x00001800    interrupt mask
0x005           MBIST             W, R    0x00000000    start and result of MBIST
0x006           MBIST_CYCLES      RO      0x00000000    length of the last run
0x010 to 0x013  J1_TRACE          RW      0x00000000    16-byte J1 trace
0x100 to 0x153  COUNT[0 to 83]    RO      0x00000000    frozen counter bank
==============  ================  ======  ============  ==========================

CONTROL
-------

======  ==============  ==================================================
bits    field           meaning
======  ==============  ==================================================
2:0     port_reset      1 holds DS3 port n (bit n) in reset
3       bus_reset       1 holds the add bus and the mapper in reset
======  ==============  ==================================================

The effect of each reset is given in section Resets.

STATUS
------

======  ==============  ==================================================
bits    field           meaning
======  ==============  ==================================================
2:0     los             ``ds3_losN`` after its synchroniser, also while
                        port n or the chip is in reset
5:3     ds3_oof         DS3 port n out of frame
26:6    ds2_oof         bit 6 + 7·port + (ds2 − 1): that DS2 out of frame,
                        also while its DS3 is out of frame
27      aligned         the bus has seen a marker since its last reset
28      mbist_busy      MBIST is running
29      mbist_done      MBIST has finished since it was last started
======  ==============  ==================================================

ALARM and IRQ_ENABLE
--------------------

Both registers share one layout. An ALARM bit is set by its event and cleared
by writing 1 to it. IRQ_ENABLE selects the bits that drive ``irq_n``.

======  ==============================================================
bits    event
======  ==============================================================
2:0     ``ds3_losN`` rose
5:3     DS3 port n went out of frame
8:6     any of the seven DS2s of port n went out of frame, also when
        DS3 port n went out of frame
9       marker error, a marker out of place or missing
10      a slip was counted on any channel
11      MBIST finished
12      MBIST finished with at least one memory failing
======  ==============================================================

Bits 2 to 8 are set on the rising edge of their status. A status that is
already high when ``rst_n`` is released does not set its bit until it falls
and rises again. A port reset takes the port's framers out of frame, so it
sets that port's DS3 and DS2 out-of-frame bits when they were in frame. A
DS3 that goes out of frame sets bit 3 + n, and bit 6 + n when any of its
DS2s was in frame. LOS
is not reset with the port, so a LOS that is high when any reset ends sets
no bit, and a LOS that rises during a port reset or an MBIST run sets bit n
when it rises. ``irq_n`` is low
while (ALARM and IRQ_ENABLE) is not 0. It comes from a register on ``clk``
and follows an ALARM change one cycle later. After reset only the MBIST bits
are enabled.

MBIST
-----

=======  ======  ==============================================================
bits     access  meaning
=======  ======  ==============================================================
0        W       1 starts MBIST. Ignored while MBIST runs.
8        R       busy
9        R       done, cleared when the next run starts
23:16    R       fail of ``u_es0`` to ``u_es5`` (bits 16 to 21), ``u_ph``
                 (22) and ``u_cnt`` (23) in the last run
=======  ======  ==============================================================

MBIST_CYCLES bits 15:0 hold the number of ``clk`` cycles from BIST_EN rising
to done in the last run. The sequence is described in section Memory BIST.

J1_TRACE
--------

The 16 trace bytes are sent in J1 of frames 0 to 15 (frame count mod 16).
Byte 4i + k lies in word 0x010 + i, bits 31 − 8k down to 24 − 8k, so byte 0
is bits 31:24 of word 0x010. The same trace goes to all three STS-1s.

COUNT
-----

COUNT[c] at 0x100 + c is the word of channel c in the frozen counter bank:

======  ==============  ==================================================
bits    field           meaning
======  ==============  ==================================================
31:24   slips           underflows and overflows, saturating at 255
23:12   negative        negative justifications, saturating at 4,095
11:0    positive        positive justifications, saturating at 4,095
======  ==============  ==================================================


Counters
========

The counters have two banks. The active bank counts, while the frozen bank
holds the counts of the previous interval and is what COUNT reads. A rising
edge of ``cnt_strobe`` swaps the banks: the counts since the last swap become
readable, and counting restarts from 0 for all channels. A channel with no
event in an interval reads 0. ``cnt_strobe`` must stay high and low for at
least 25 ns each. The swap is made once every count accepted before it has
been written, that is when the count queue and the pending slip are empty,
and no count is written into a bank after it is frozen. A word read after the
swap is complete and does not change until the next swap. A count accepted
in the cycle of the swap goes to the new interval. With nothing queued the
swap comes within 10 ``clk`` cycles of the rising edge. Under the heaviest
traffic, a V5 row of 84 justifications with a slip pending on every channel,
it comes within 676 cycles (4.83 us), so COUNT is to be read at least 4.83 us
after the rising edge. A rising edge that comes before the swap of the last
one is merged into it, so the edges must be at least 5 us apart.

A justification is counted when the smoother decides it, once per
superframe at most. A slip is counted when it occurs. All COUNT
registers read 0 after ``rst_n``, and again after MBIST, which overwrites the
counter memory.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - reset
     - clears
     - minimum length
     - outcome
   * - ``rst_n`` low
     - all logic: registers to their reset values, counters to 0,
       the SPI request path. The LOS synchronisers are not reset.
     - 1 us, all clocks running except the RCLK of a port whose
       ``ds3_losN`` is high, which may be stopped, and ``spi_csn`` high
       while it rises
     - all ports hunt for frame, all channels refill, the bus is idle
       until the first marker
   * - CONTROL port_reset[n]
     - DS3 input stage but its LOS synchroniser, framer, seven DS2
       demultiplexers and packer of port n, the 28 store channels of port n and their pending slips, and
       their smoother state (cleared just after the release)
     - 1 us
     - port n hunts for frame and its channels refill. While the bit is
       set and until the refill ends they carry AIS with nominal
       justification and nothing is counted. The other ports and the bus
       are untouched.
   * - CONTROL bus_reset
     - the add bus interface, its FIFOs and marker alignment, the mapper
       with its B3 and BIP-2 accumulators and latched justifications, and
       the read side of all six stores
     - 1 us
     - each output holds its value until the next ``add_aclk`` edge, goes
       idle at that edge and stays idle until the first marker after the
       release (see Where requests meet for the edge that meets the reset).
       STATUS aligned is 0. The bits already fetched for the bytes that the
       reset drops, at most one byte of each channel, are lost and count no
       slip. The stores keep filling, so a reset longer than about 70 us
       makes running channels slip, and again every 124 us (see Elastic
       stores).
   * - ``spi_csn`` high
     - the SPI bit counter, shift register and MISO register
     - 100 ns
     - the frame ends. A write cut before its 48th edge issues nothing.
   * - MBIST run
     - all three port resets, the bus reset and the counters, for the
       length of the run
     - set by MBIST, about 29 us
     - as port and bus resets together, then all COUNT registers read 0

A soft reset is applied within 16 ``clk`` cycles of the SPI write that sets
its bit, and is released through two-flop synchronisers in each clock domain
it reaches. A soft reset bit is set and cleared by two SPI frames, which are
at least 2.4 us apart at 20 MHz, so any host meets the 1 us minimum.

No port accepts a transfer while the logic behind it is in reset:

* bits on ``ds3_rdataN`` are dropped while port n is in reset,
* ``add_mark`` is ignored while the bus is in reset, and the bus outputs go
  idle at the first ``add_aclk`` edge of the reset,
* no SPI frame is accepted while ``rst_n`` is low,
* a ``cnt_strobe`` edge is ignored while ``rst_n`` is low, and a swap that
  falls in an MBIST run is made when the run ends.

A soft reset ends within 16 ``clk`` cycles of the SPI write that clears its
bit, plus three cycles of each clock it reaches. The first transfer after a
reset ends is handled normally: an SPI frame may start as soon as ``rst_n``
has risen, the first marker sampled after the bus reset ends aligns the bus,
and the first bit sampled after a port reset ends starts the hunt.

``rst_n`` ends three cycles of each clock after it rises, so the marker
sampled at the third ACLK edge after the rise aligns the bus. A write issued
before ``rst_n`` falls may or may not take effect before the reset clears
the registers, and it never takes effect after ``rst_n`` rises. A read
whose data is loaded into the MISO register after ``rst_n`` falls returns
0. Data loaded before the fall is still shifted out, because only
``spi_csn`` clears that register.


Memory BIST
===========

Writing 1 to MBIST bit 0 starts a run, which is destructive. The chip first
puts all three ports and the bus into reset and holds the counters, so that
no functional access reaches a memory in the cycles around the BIST_EN
edges. All eight memories are then tested together at the ``clk`` rate. When
all are done, the resets and holds are released and the ports and the bus
come back as after their own resets: the ports hunt for frame, the
channels refill, and the bus waits for a marker. Traffic resumes within
about 5.1 ms, the time to frame the DS3 and DS2 streams and refill.

At the end of a run MBIST done and the fail bits are set, ALARM bit 11 is
set, and ALARM bit 12 is set too when any memory failed. Both are enabled in
IRQ_ENABLE after reset. MBIST_CYCLES then reads 4,102, a figure measured in
simulation on the behavioural SRAM models, within the limit of 5,000. A
run that does not finish ends at 65,535 cycles, and each memory whose test
is not done is reported as failed. SPI access and the registers keep
working during a run, and COUNT reads 0 while it lasts.


Where requests meet
===================

Two requests can meet on one register, memory word or interface in the same
cycle, or close enough that their order matters. The table gives what is then
seen at the ports and registers, or says that the order is free. An SPI
access is timed from the edge that issues it, the 16th rising SCK edge of a
read or the 48th of a write, and an asynchronous input from its edge at the
pin. Bench run collide places these edges just after chosen ``clk`` and
``add_aclk`` edges, so that each of its cases meets on one known cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 20 43 22

   * - resource
     - requests
     - outcome
     - check
   * - phase word of channel c in ``u_ph``
     - the write of one event and the read for the next event of the same
       channel at one edge
     - the read is not issued and the bypass supplies the new state. The
       result equals the two events applied in order.
     - unit bench of the smoother, assertions in ``sram_ph`` and
       ``smoother``
   * - smoother event arbiter
     - decision requests and events from six stores in one cycle
     - decisions first, then the stores round robin. Events of one store,
       and so of one channel, keep their order. The order between a
       decision and a store event of the same channel is free.
     - unit bench of the smoother
   * - store channel
     - a word write and a read in the same cycle
     - both take effect. The read sees the fill before the write, so the
       new word is readable from the next cycle, and the fill event of the
       read comes before that of the write. A read never touches the word
       being written.
     - assertion in the store controller, DS1 bit check of every run
   * - finished word of a DS1 in the packer
     - the store's write of that word and the next bit of the same DS1
     - cannot occur. The store takes the word from the packer's word
       register, and the next bit comes at least 83 clk cycles after the
       word ends, while a word waits at most 53 clk cycles for its store
       (see the plan, Bursts and queue depths).
     - packer unit bench, with the store held back 82 cycles and, as a bad
       case, 90 cycles. Assertions in ``ds1_pack`` in every run
   * - full store
     - a word written into the last free word while the read position of
       the channel lies on a word boundary
     - the store holds 192 bits, and the next word is an overflow that
       counts one slip, see Elastic stores
     - run collide: a slip in every channel of ports 1 and 2 in the last
       130 us of a 260 us bus reset, ``irq_n`` again 12 words after the
       first overflow. Store unit bench: full and empty from every word
       boundary
   * - DS2 demultiplexer
     - a loss of frame of its DS3 while the DS2 hunts, checks a candidate
       or is in frame
     - the DS2 is out of frame from the next cycle, and its F ring and
       candidate check are cleared for as long as the DS3 is out of frame.
       It hunts on the bits after the DS3 is back, so each running channel
       of the port slips once, carries AIS while it refills and then its
       own bits in order.
     - run los, test ds3_loss: LOS of 150 us with RCLK running and a loss
       of frame from two F-bit errors, every DS1 bit of both ports checked.
       Hold unit bench of the demultiplexer against a twin held in reset
       (see the plan, M12 framer unit bench)
   * - slips of one store
     - several channels slip before the counter takes them
     - the lowest store channel goes first. Stores are served round robin.
     - run los: slip counts of all 84 channels
   * - one channel in one superframe
     - a justification decided at V5 and a slip later in the superframe
     - both are counted. The C and S bits keep the decision, and the
       channel is nominal from the next superframe (see VT1.5).
     - runs los and resets: C bits and AIS of all 84 VTs
   * - smoother decision
     - a decision while the port of its channel is in reset or in its
       clear sweep
     - nominal, and the residue is kept
     - run workload: port 0 held over three decisions
   * - counter memory ``u_cnt``
     - a justification count, a slip, an SPI read of COUNT and a bank swap
     - counts go first, then slips, then SPI reads. Updates go to the active
       bank and reads to the frozen one, so they never meet on one word and
       their order is free. A read waits for one read-modify-write at most.
       A swap waits until no update is queued or in progress, and every
       update lands in the bank that is active when it starts.
     - run collide: COUNT reads while the overflows of a bus reset are
       counted, one of them held until ``irq_n`` shows the first slip. Run
       workload: all 84 read while counting.
   * - COUNT read and bank swap
     - a read and a rising edge of ``cnt_strobe`` within a few cycles
     - the read returns one bank, the one frozen when the read reaches the
       counter controller, and that word is complete. A read issued one
       ``clk`` cycle or more before the rising edge gets the old bank. One
       issued in the same cycle gets the new bank when nothing is queued,
       and the old one while queued counts delay the swap (see Counters).
     - run collide: reads issued with the rising edge and one cycle before
       it, on banks that differ. Counter unit bench: 76 strobe phases
       around queued counts and a full V5 row with a slip pending on every
       channel, reads in every free cycle, no write into a frozen bank, the
       swap within its bound.
   * - COUNT
     - a write while its channel counts
     - ignored
     - run collide
   * - ALARM bit
     - its event and a write of 1 to it
     - an event taken in the cycle where the write takes effect, or later,
       leaves the bit set. One taken a cycle earlier is cleared by the
       write. A write of 0 clears nothing.
     - run collide: LOS 2 rising from two ``clk`` cycles before to four
       after the 48th SCK edge, ``irq_n`` showing each cycle. Run spi.
   * - STATUS los and ALARM bits 2:0
     - ``ds3_losN`` high over ``rst_n``, a reset of port n or an MBIST run
     - STATUS los n reads 1 during and after the reset, and no ALARM bit is
       set at the release. A LOS edge during the reset shows in STATUS, and a
       rising one sets bit n unless ``rst_n`` is low (see ALARM and
       IRQ_ENABLE)
     - runs collide and mbist: LOS held high across ``rst_n``, a port reset
       and three MBIST runs, LOS edges inside a port reset and around its
       release. LOS unit bench: every reset, an edge in each cycle around
       each release
   * - soft resets
     - CONTROL bits and an MBIST run
     - each reset is held while either source asserts it
     - run collide: port_reset[0] written during a run holds port 0 after it
   * - MBIST register
     - a start while a run is in progress
     - ignored, up to the last cycle of the run, in which busy still reads
       1. A start one cycle later begins a new run.
     - run collide: second starts in the last cycle of a run and in the
       next
   * - registers during MBIST
     - SPI accesses and ``cnt_strobe`` during a run
     - accesses are served as usual. MBIST reads busy and COUNT reads 0. A
       swap asked for during the run is made at its end, and both banks
       then read 0.
     - run collide
   * - traffic
     - an MBIST start while the ports and the bus carry traffic
     - as resets of all three ports and of the bus (see Memory BIST). The
       bus outputs go idle as for a bus reset.
     - run mbist
   * - SPI requests
     - a new frame while an access is in progress
     - cannot occur at 20 MHz, because frames are at least 850 ns apart and
       an access takes at most 16 ``clk`` cycles. For the same reason an
       MBIST start or a soft reset never meets another SPI access in the
       core.
     - run spi: frames back to back at 20 MHz
   * - SPI frame
     - ``rst_n`` low during a frame, with ``spi_csn`` low as it rises
     - not allowed, since ``spi_csn`` must be high while ``rst_n`` rises
       (see SPI port). The outcome is not defined.
     - none. Run collide still writes J1_TRACE across a 1 us reset and
       expects the write to be issued.
   * - SPI port, registers, counters
     - frames while CONTROL resets or an MBIST run hold the ports or the bus
     - served as usual, because only ``rst_n`` resets them. STATUS shows the
       ports out of frame and aligned at 0.
     - run collide: STATUS, J1_TRACE and COUNT during a bus reset of 260 us
   * - bus outputs
     - bus_reset set, or MBIST started, while a byte is on the bus
     - the reset arrives from ``clk`` at any phase of ``add_aclk``. No output
       changes between edges. The byte on the bus is held until the next
       edge, where the outputs go idle. Where the reset arrives within the
       setup and hold window of that edge, each output takes either the
       next byte's value or its idle value there, and may settle late, so
       that byte must be taken as invalid. The first byte after
       the reset ends is right.
     - runs collide and mbist: a bus reset and an MBIST start 29 ns after an
       ACLK edge. Add bus reset unit bench: bus and MBIST resets at 21 phases
       of ACLK and at 36 ``clk`` cycles, first byte and the 30 after it
   * - marker flop
     - a marker while the bus is in reset, and at its release
     - ignored: ALARM bit 9 stays 0 and STATUS aligned stays 0. The ACLK
       side leaves the reset at the second rising ``add_aclk`` edge after
       the reset ends in ``clk``, and a marker sampled at that edge is still
       ignored. The first marker sampled after it aligns the bus.
     - run collide: markers during a bus reset of 260 us, a marker at that
       edge and one an edge later
   * - add bus slot counter
     - a marker at an unexpected slot
     - the marker wins (see Marker alignment). A channel whose V5 was not
       requested in the superframe that a marker cut sends nominal C and S
       bits, and no justification of an earlier superframe is sent again
       (see Justifications across a realignment). Release 1.4 repeated the
       previous superframe's justification there, uncounted (C-2).
     - realign unit bench: markers at each slot class in each frame phase,
       two and three markers in a superframe, a second realignment in the
       next frame, bus resets at E+1 to E+8 and a realignment while a
       channel refills. Runs workload, realign and realign_twice: markers
       at slot 32 of a phase 0 frame, at one slot of each other class and
       twice in one superframe, three seeds. The loop test of the three
       seeded realign runs: two markers at slot 270 while every channel of
       the restarted port refills (all ones, nominal C bits), and in the
       seed 2 run a bus reset asserted just before E+8 of a marker, after
       which the first frame has phase 0. The other edges E+1 to E+7 stay
       in the unit bench, to keep the bench runs short
   * - add bus byte FIFO
     - a realigning marker while bytes of an earlier alignment are still in
       flight, at any of E+1 to E+7 or later
     - each marker starts a new epoch, and every byte of an earlier epoch
       is dropped. The epoch counts to 16, more than the markers that can
       come while a byte is in flight (about ten edges). Release 1.4 kept a
       one-bit epoch, so a second marker within ten edges made the bytes of
       the first alignment look current. They waited at the head of the
       byte FIFO, which filled (C-7).
     - realign unit bench: markers at E+3 and E+6. Run realign_twice
   * - J1_TRACE word
     - an SPI write and the J1 bytes being built
     - each J1 byte is the old or the new trace byte. A write that lands
       between the J1 bytes of one frame gives the STS-1s different bytes in
       that frame.
     - run collide: a write landing between the J1 bytes of STS-1s 1 and 2


Test modes and scan
===================

======  =============  ===========================  ===================================
mode    ``test_mode``  ``scan_en``                  use
======  =============  ===========================  ===================================
func    0              0                            normal operation
shift   1              1 to shift, 0 to capture     scan test at 25 MHz on ``clk``
mbist   0              0                            memory BIST, started over SPI
======  =============  ===========================  ===================================

With ``test_mode`` = 1 all internal clocks are taken from ``clk``, the
asynchronous resets follow ``rst_n`` directly, the CONTROL soft resets have no
effect and the SPI frame reset follows ``rst_n``. ``test_mode`` changes only
while ``rst_n`` is low, and ``rst_n`` stays high while shifting and
capturing. ``scan_en`` = 1 also opens all clock gates.

Every flop is on one of eight chains whose lengths are within 5% of each
other. While ``test_mode`` and ``scan_en`` are both 1, ``add_data[i]``
carries the output of chain i. ``spi_miso`` carries no chain and is masked.

=====  ================  ===============
chain  scan in           scan out
=====  ================  ===============
0      ``ds3_rdata0``    ``add_data[0]``
1      ``ds3_rdata1``    ``add_data[1]``
2      ``ds3_rdata2``    ``add_data[2]``
3      ``ds3_los0``      ``add_data[3]``
4      ``ds3_los1``      ``add_data[4]``
5      ``ds3_los2``      ``add_data[5]``
6      ``spi_csn``       ``add_data[6]``
7      ``spi_mosi``      ``add_data[7]``
=====  ================  ===============
