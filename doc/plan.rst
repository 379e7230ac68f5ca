=================
Haramosh-VTM plan
=================

Haramosh-VTM is a triple DS3-to-VT1.5 transmultiplexer, built on IHP SG13G2
as one flat chip inside a 64-pad ring. Each of three DS3 lines is framed and
demultiplexed down to its 28 DS1s, and the DS1 bits are packed into 16-bit
words and written to elastic stores. A phase smoother follows the fill of all
84 channels and chooses the VT1.5 justification of each tributary once per
500 us superframe. The mapper reads the stores and builds three STS-1 SPEs of
28 asynchronously mapped VT1.5s each, which leave on a byte-wide add bus. An
SPI port reaches configuration, alarms, justification and slip counters and
the memory BIST.

Everything between the DS3 input flops and the add bus output flops runs on
one clock, ``clk`` at 140 MHz. The line, bus and SPI clocks reach only small
interface stages, so every crossing is one of a few known structures. What is
seen at the pins and registers is specified in *Haramosh-VTM interface*. This
note covers the inside: units, memories, rates, budgets, clocking and the
floorplan.


Data flow
=========

DS3 port n carries STS-1 number n+1. DS2 m (1 to 7) of a port fills VT group
m, and DS1 k (1 to 4) of that DS2 fills VT k of the group. The global channel
number c = 28·port + 4·(ds2 − 1) + (ds1 − 1) and its place on the bus are
defined in *Haramosh-VTM interface*, section Channels. Inside the core each
channel also belongs to a store and has a store channel number:

.. list-table::
   :widths: 30 70

   * - store
     - s = 2·port + (ds1 − 1) / 2. Store 2n holds DS1s 1 and 2 of every DS2
       of port n, store 2n+1 holds DS1s 3 and 4.
   * - store channel
     - sc = 2·(ds2 − 1) + (ds1 − 1) mod 2, from 0 to 13
   * - global channel from both
     - c = 28·(s / 2) + 4·(sc / 2) + 2·(s mod 2) + (sc mod 2)

Divisions are integer divisions. A port owns two stores, and each channel
lives in one store only, which keeps the order of its events.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 36 12

   * - unit
     - module (instances)
     - clock
     - function
     - cells, estimate
   * - DS3 input stage
     - ``ds3_rx`` (3)
     - rclkN, clk
     - input flop on RCLK, 8-entry dual-clock bit FIFO into clk, LOS
       synchroniser
     - 3 x 150
   * - DS3 framer
     - ``ds3_framer`` (3)
     - clk, gated
     - M23 frame search, C-bit destuffing, seven DS2 bit streams
     - 3 x 900
   * - DS2 demultiplexer
     - ``ds2_demux`` (21)
     - clk, gated
     - M12 frame search, destuffing, four DS1 bit streams, DS1s 2 and 4
       inverted back
     - 21 x 250
   * - DS1 packer
     - ``ds1_pack`` (3)
     - clk, gated
     - 28 word registers, one 8-entry queue of store channels per store,
       write data read from the word register at the take
     - 3 x 1,300
   * - store controller
     - ``es_ctrl`` (6)
     - clk
     - write word pointer and read bit pointer of 14 channels, refill and
       slips, bit fetch for the mapper, fill events
     - 6 x 700
   * - phase smoother
     - ``smoother``
     - clk
     - seven event queues, arbiter, one-cycle read-modify-write of
       ``u_ph``, justification decisions
     - 1,500
   * - mapper
     - ``vt_mapper``
     - clk
     - slot decode, path and VT overhead, B3 and BIP-2, asynchronous DS1
       mapping
     - 4,500
   * - add bus interface
     - ``add_if``
     - aclk, clk
     - marker flywheel, request and byte FIFOs, output registers
     - 900
   * - SPI slave
     - ``spi_slave``
     - sck
     - mode 0 frame decode, request toggle with held fields
     - 300
   * - registers
     - ``regs``
     - clk
     - configuration, status, alarms, interrupt, J1 trace, soft resets
     - 1,800
   * - counter controller
     - ``cnt_ctrl``
     - clk
     - justification and slip counts in two banks of ``u_cnt``
     - 600
   * - memory BIST
     - ``mbist_ctrl``, ``mbist_march`` (8)
     - clk
     - sequencer and one march engine per SRAM
     - 2,300
   * - clocks, resets, test
     - ``clk_rst``, ``test_ctrl``
     -
     - test clock muxes, reset synchronisers, scan-out muxes
     - 300

The estimates add up to about 29,000 cells before scan, against the planned
31,000. The elastic depth ``ES_DEPTH`` (12 to 18 words, 18 planned) was
expected to move the size most, and it is fixed at the first synthesis. That
synthesis gave 43,869 logic cells at 18 words and 43,673 at 12 (run record
r01). The stores are SRAMs, so the depth only changes pointer and address
logic, and we use 12 words, the depth nearest to 31,000. The logic is about
40% above the plan's estimate, mostly in the store controllers, the smoother
queues and the packers. Each kit cell that is not
inferred sits behind a wrapper: ``sram_es``, ``sram_ph``, ``sram_cnt``,
``clk_gate``, ``clk_mux``, ``sync_2ff``, ``rst_sync`` and the pad wrappers.
The chip top ``haramosh`` holds the pads and ``haramosh_core``.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 32 14 36

   * - instance
     - macro
     - use
     - contents
   * - ``u_es0`` to ``u_es5``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - elastic stores
     - store channel sc at words 12·sc to 12·sc + 11, 168 of 256 words
       used. Port A writes, port B reads.
   * - ``u_ph``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - phase memory
     - state of channel c at word c, 84 words used. Port A writes (stage 2
       only), port B reads.
   * - ``u_cnt``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - counters
     - channel c of bank b at word 128·b + c, 168 words used

The wrapper instance carries the name and the macro inside it is ``u_mem``.
Byte masks are tied high and A_DLY and B_DLY are tied to 1. All ports are
clocked by ``clk``, the BIST ports included.

The phase word of channel c:

======  ======  ==========================================================
bits    field   meaning
======  ======  ==========================================================
31      active  the channel is running, not refilling
27:16   sd      sigma-delta residue, unsigned, modulus 4096
15:0    avg     filtered fill in sixteenths of a bit
others          0
======  ======  ==========================================================

A counter word holds slips in bits 31:24, negative justifications in 23:12
and positive justifications in 11:0, each saturating. ``cnt_ctrl`` also keeps
a stale bit for each word of each bank. A stale word reads as 0 and its next
update starts from 0, which clears a bank without 84 writes.


Pipelines and rates
===================

Event rates
-----------

The smoother sees four kinds of event: a word written (with the new fill),
bits fetched (with the new fill), a clear (with the fill and the new active
flag), and a decision request. Per channel and superframe (772 nominal bits)
the store writes 772 / 16 = 48.25 words and the mapper fetches 100 times (96
data bytes, three I bits and the S1/S2 fetch of phase 3). With one decision
this gives 149.25 events per 500 us, or 298,500 events/s a channel. For 84
channels that is about 25 M events/s, 0.18 events per 140 MHz cycle, against
a capacity of one event per cycle.

Bursts and queue depths
-----------------------

A port completes at most one word per DS3 bit time (3.13 clk cycles),
because the framer passes at most one DS2 bit per DS3 bit. When the 28
channels of all three ports complete words together, 84 write events arrive
within 88 to 94 cycles. The mapper makes one request per ACLK slot (one in
7.2 cycles, and never closer than 4 cycles), and a request carries either a
fetch or a decision, because the V5 byte fetches no bits. During such a burst
the offered load is therefore about 1.1 events a cycle for roughly 90 cycles.

* Each store has an 8-entry queue at the smoother, and decisions have their
  own 8-entry queue. The arbiter serves decisions first and the six store
  queues round robin. A store queue holds the store channel of each event,
  and the global channel is formed from it and the store after the pick.
* A store pushes at most one event per cycle. It accepts a packer word only
  while its queue has at least two free entries and none of its own events
  is still on the way into the queue, so a fetch event, which is pushed
  unconditionally, always finds room.
* One store receives at most 14 words in a burst, over about 44 cycles.
  Round robin gives it a grant at least every seven cycles while all queues
  are busy, so about six of its events drain meanwhile. The remainder fits
  in its 8 smoother entries plus the 8-entry packer queue. Assertions in the
  packer and smoother queues check that no push meets a full queue.
* Counter updates have a 4-entry queue in ``cnt_ctrl``. Justifications come
  at most one per decision and decisions at most one per ACLK slot, while a
  read-modify-write takes 4 cycles, so the queue never fills.

The packer queue holds only the store channel of each finished word. The
store reads the word itself (``wr_data``) from the packer's word register of
that channel in the cycle in which it takes the write. This saves the 768
word registers that the queues held up to release 1.5, but a word must now
be taken before the next bit of its DS1 shifts into the register. We derive
below that it always is, at the worst case of the specification and not
only on the bench's workload.

A finished word stays in its register for a bounded time:

* Two bits of one DS1 are at least 28 DS3 bits apart. The DS3 interleaves
  the bits of seven DS2s and each DS2 those of its four DS1s, and overhead
  and stuff bits only add gaps. At 44.736 MHz + 20 ppm, 28 bits last
  87.6 cycles.
* The framer and the demultiplexers pass every bit on two cycles after the
  FIFO, so only the input FIFO can bring two bits closer. Its reader takes a
  bit as soon as the synchronised write pointer shows it, and at one bit a
  cycle it outruns RCLK, so no bit waits behind another. Only the bits
  written while the core side is held in reset are read back to back, and
  the framer is then still hunting.
* The pointer shows a write 2 or 3 cycles after its RCLK edge, or one cycle
  later when the first synchroniser flop resolves late. Two reads therefore
  move by at most 2 cycles against each other. We allow one DS3 bit
  (3.1 cycles) more for RCLK jitter.

The next bit of a DS1 thus comes at least 87.6 − 2 − 3.1 = 82.5, that is
83 cycles after the bit that finished a word. The word is queued in the
cycle after that bit and can still be taken in the cycle of the next bit, so
it may wait up to 82 cycles in the queue.

For the wait in the queue we start from the last cycle before a given word
in which its store had nothing queued at the packer, on the way or at the
smoother, and count X cycles from there to the take:

* A word takes at least 16 × 83 cycles, far longer than X, so the store has
  received at most one word per channel since the start. At most 13 words
  are ahead of ours, and the 14 words span at least 13 DS3 bit times less
  the same 5.1 cycles, which rounds up to 36 whole cycles.
* The word is taken once at most 6 of the events ahead of it are left in the
  smoother queue. With F fetch events of the store since the start, this
  needs 7 + F pops of the store.
* Round robin grants the store at least once in every six store grants, and
  the D decisions go first. One event per request gives D + F ≤ X / 7.2 + 2,
  and since the store belongs to one STS-1 its fetches come at most every
  third request, F ≤ X / 21.6 + 1.
* The first event reaches the smoother queue within 3 cycles. The take
  follows the pop that leaves room by 2 cycles (the room flag and the
  registered ready), and we allow 3 more for an own event on the way.

This gives X ≤ 3 + 6 (7 + F) + D + 2 + 3, and with the two limits F ≤ 5 and
X ≤ 89 cycles. No word waits more than 89 − 36 = 53 cycles in the queue,
which leaves 29 cycles to the 82 that it may wait.

Simulation checks in ``ds1_pack`` stop on a bit that arrives for a channel
whose word is still queued (``word_held``, naming the DS1 and DS2) and on a
take that does not find the word as it was finished (``word_taken``). The
unit bench ``tests/unit/pack_tb.sv`` drives one packer with a DS3-like
interleave at the line rate and at 3 cycles a DS3 bit, where DS1 bits come
as close as 83 cycles, while its store model holds each word for up to the
derived 53 cycles. A second run holds every word for 82 cycles and passes,
and a run that holds them for 90 cycles stops on ``word_held``. In the workload
run of the top bench, measured with a monitor bound into each packer for
that run only, no word is queued behind another, so only the unit bench
fills the queue.

============================================================  ======
figure                                                        cycles
============================================================  ======
next bit of a DS1 after the bit that finished a word, least   83
wait in the queue that keeps the word, longest                82
wait in the queue, derived bound                              53
wait in the queue, workload run of the top bench              4
============================================================  ======

Fetch and mapper pipeline
-------------------------

A fetch names one store channel and a bit count k from 0 to 8. The store
controller answers exactly ``FETCH_LAT`` = 5 cycles later, having read one
word, or two when the k bits cross a word boundary. A fetch of 0 bits reads
no word, changes no fill and sends no event, and its answer is all ones.
The mapper never issues one, but the store unit bench does. The mapper has no
back-pressure. It counts the cycles, and its byte is ready 13 cycles after
the request. Requests reach the mapper at least 4 cycles apart, one per ACLK
slot on average (7.2 cycles). Consecutive slots belong to different STS-1s,
so one store sees at most one fetch in three slots.

Bus request lead
----------------

A byte leaves the output registers 4 ACLK cycles after the edge that sampled
the marker position of its slot. The slot counter requests the slot
``SLOT_LEAD`` = 4 ahead, one edge after it samples the marker, so a request
has 7 ACLK periods (360 ns) to come back:

================================================  ===============
step                                              worst case
================================================  ===============
request FIFO, Gray pointer into clk               3 clk, 21 ns
wait for the 4-cycle request spacing              3 clk, 21 ns
mapper, request to byte                           14 clk, 100 ns
byte FIFO, Gray pointer into ACLK                 3 ACLK, 154 ns
total                                             296 ns
================================================  ===============

That leaves about 64 ns, a little more than one ACLK period. Both FIFOs are
8 deep, which covers the lead plus three entries.

Decision window
---------------

The mapper requests a channel's decision when it builds the channel's V5
byte (phase 0, row 0) and latches the answer for the three C1/C2 copies and
for S1/S2 of that superframe. The first C byte is built a frame and 28
columns later, about 2,500 slots (130 us). The smoother answers within 24
cycles, in request order, because decisions go ahead of all store events.

SPI read turnaround
-------------------

A read is issued at the 16th rising SCK edge, and its data is loaded into the
MISO register at the falling edge after the 24th, at least 400 ns later at
20 MHz. On the clk side the request toggle crosses in 2 cycles and the access
starts 2 cycles later. A counter read can wait behind one read-modify-write
and then takes 4 cycles, so the data is held in ``rd_data`` within 16 cycles
(115 ns), leaving about 285 ns. Two requests are at least 15 SCK periods plus
the 100 ns ``spi_csn`` high time apart (850 ns), so only one request is ever
in flight.


Elastic store depth and refill
==============================

Each channel has ``ES_DEPTH`` = 12 words (192 bits). A channel starts in
refill. Its fetches get all ones (AIS) and leave the pointers alone, and the
smoother treats it as inactive. When the fill reaches half the store
(``ES_HALF`` = 96 bits, 6 words) the channel runs, and a clear event sets its
filter to that fill with the sigma-delta residue at mid-scale, so the
smoother starts at the centre with no error. Refilling takes 96 bits at
1.544 Mb/s, about 62 us. Underflow and overflow put the channel back into
refill and record a slip.

The depth must hold the fill excursions around the centre:

=================================================  =====
cause                                              bits
=================================================  =====
write granularity, one word                        16
read pattern of a frame (no data in row 0)         24
fetch granularity, one byte                        8
loop offset at ±100 ppm (see Smoother loop)        20
DS3 and DS2 overhead gaps, justification steps     4
total, each side                                   72
=================================================  =====

Row 0 of a frame carries no data byte of a VT while rows 1 to 8 carry 24
bits each, so the reads lag a steady rate by up to 24 bits. With 12 words the
half store leaves 24 bits of margin on each side, and 18 words would leave
72.

A channel's fill runs from 0 to 192 bits and its write pointer from 0 to 11.
The package derives their widths from ``ES_DEPTH`` as ``FILL_W`` =
clog2(``ES_BITS`` + 1) = 8 and ``WPTR_W`` = clog2(``ES_DEPTH``) = 4, which
become 9 and 5 at 18 words. The fill events, the smoother's event queues and
its stage and operand registers carry the fill at the same width.


Smoother loop
=============

Each write or fetch event updates the filter of its channel::

    avg' = avg - (avg >> 4) + fill

In steady state avg is 16 times the mean fill. Its time constant is 16
events, about 54 us at 298,500 events/s. Once per superframe the decision
computes::

    s = sd + avg - 1536          1536 = 16 x 96, the centre
    s >= 4096    positive justification, sd' = s - 4096
    s < 0        negative justification, sd' = s + 4096
    otherwise    nominal, sd' = s

A positive justification sends one bit more (773 in the superframe) and a
negative one sends one bit fewer (771). Over many superframes the
justification rate is (avg − 1536) / 4096 = (fill − 96) / 256 bits per
superframe. With an input rate offset of Δ bits per superframe the fill
follows::

    fill[n+1] - 96 = (1 - 1/256) (fill[n] - 96) + Δ

This is a first-order loop with a time constant of 256 superframes (128 ms)
and a steady-state offset of 256·Δ bits. At ±100 ppm Δ is ±0.077 bits per
superframe, so the fill settles 19.8 bits off centre. The filter's 54 us lag
is short against the 500 us sampling interval and does not affect stability.
Because each decision samples the filter at the same point of the
superframe, the periodic read pattern of a frame adds a fixed offset, not
jitter. The largest correction is about ±0.37 bits per superframe (avg lies
between 0 and 3,056), or about ±480 ppm.


Memory BIST
===========

An SPI write starts MBIST. The BIST controller (``mbist_ctrl``) asserts all
port resets, the bus reset and a hold on the smoother and the counter
controller, waits 4 cycles, raises BIST_EN on all eight memories, and after
one idle cycle starts the marches. When all memories are done it waits one
cycle, drops BIST_EN, waits one more cycle and releases the resets and holds.
The functional MEN registers are therefore low for at least two cycles on
either side of each BIST_EN edge.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - memory
     - algorithm
     - operations
   * - ``u_es0`` to ``u_es5``, ``u_ph``
     - March C- (10N) writing through port A and reading through port B,
       then MATS++ (6N) writing through port B and reading through port A
     - 2,560 + 1,536 = 4,096
   * - ``u_cnt``
     - March C- (10N)
     - 2,560

March C- is up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0),
and MATS++ is up(w0), up(r0,w1), down(r1,w0,r0). Each operation takes its own
cycle, so a read never overlaps the write of a neighbouring address.
Backgrounds are all-0 and all-1 words.

The six stores and the phase memory run the same march from the same start,
so one two-port sequencer (``u_march``, module ``mbist_march``) drives the
BIST pins of all seven. The counter memory has a single-port sequencer of its
own (``u_march_cnt``). A sequencer drives the pins from its issue registers
with no logic after them. Because the backgrounds are solid words, it holds
one data bit per port and fans it out over the word. One address register
serves both ports, since only one port is enabled in any cycle.

Each memory has a compare unit of its own (``mbist_compare``) with capture
registers on DOUT at the pins, a compare one cycle after each read, and its
own done and fail flags. A fault is therefore reported for the memory that
has it and for no other. The unit bench runs every fault model in each
memory alone, in all memories at once and mixed with other faults in other
memories.

The shared sequencer gives the largest BIST nets:

=====================================  ==========================
net                                    pins
=====================================  ==========================
data bit, port A or port B             128 (6 x 16 and 32)
address bit                            14 (7 memories, 2 ports)
MEN, WEN, REN of a port                7
check, value, port and last read       7 compare units
=====================================  ==========================

These nets reach along the store column and over to the phase memory. They
are timed in mode mbist at the ``clk`` period, and the layout buffers them.
The compare stage (check, value, port and last read) is registered two
cycles after its operation leaves the pins, at the same edge at which the
capture registers take DOUT.

The count from BIST_EN rising to done is the 4,096 operations plus the start
handshake and the read and compare pipeline. The bench's mbist run on the
behavioural SRAM models measured 4,102 cycles, 898 cycles inside the
5,000-cycle limit. The unit bench requires 4,101 cycles for the two-port
memories and 2,565 for the counter memory, counted from BIST_EN rising as
it counts them. A run that does not finish ends at 65,535 cycles, and every
memory that is not done is reported as failed.

In simulation each sequencer checks every operation at its pins against the
march in its usual notation and its compare stage against the reads, and
each compare unit checks its fail flag against the words it compared. These
checks stop the bench on a sequence fault that clean memories would hide,
such as an element run in the wrong direction.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 36

   * - clock
     - port
     - period
     - reaches
   * - clk
     - ``clk``
     - 7.142 ns, 40 ns in shift
     - all core logic, all SRAM ports, MBIST
   * - rclk0 to rclk2
     - ``ds3_rclk0`` to ``ds3_rclk2``
     - 22.353 ns
     - DS3 input flop and FIFO write side of that port
   * - aclk
     - ``add_aclk``
     - 51.44 ns
     - marker flop, slot counters, FIFO ends, bus output registers
   * - sck
     - ``spi_sck``
     - 50 ns or longer
     - SPI shift register and frame decode

All clocks are mutually asynchronous. The crossings are the three DS3 bit
FIFOs and the two bus FIFOs (Gray pointers through ``sync_2ff``), the LOS
inputs and ``cnt_strobe`` (``sync_2ff``), the SPI request toggle with its held
command, address and data, and the marker error toggle.

Clock gates (``clk_gate``, test enable on ``scan_en``) gate each framer and
demultiplexer on its bit strobe, each packer word register on its channel's
bit, each march engine while BIST_EN is set and each configuration register
on its write. A gate enable is a register output or simple logic of register
outputs. The framer's gate also opens while LOS is high, so the framer drops
out of frame even when RCLK has stopped. A demultiplexer's gate also opens
while its DS3 is out of frame, so that it leaves frame with its DS3.

Release 1.2 adds 138 gates for 3,753 flops that ran on the free clock and
hold their value under an enable in most cycles. The 1.1 synthesis netlist
had 5,795 of its 11,305 flops on the free clock, 4,563 of them behind an
enable, and the clk network drew 15.95 mW of the 50.12 mW that sign-off gives
at the workload. We counted how often each enable is high over the whole
workload run of the bench (715,407 clk cycles, 5.1 ms) with
``scripts/enable_duty.py``. Each gate takes ``scan_en`` as its test enable,
like the gates of 1.1. The table gives each group with the mean share of
cycles in which its gate is open, with the highest gate of the group in
parentheses where it differs. On the same run the gates of 1.1 are open in
28% of cycles at the framers, 3.7% at the demultiplexers, 0.80% at the packer
words and 0.09% at the packer queue entries.

.. list-table::
   :header-rows: 1
   :widths: 30 14 8 8 26 14

   * - group
     - unit
     - gates
     - flops
     - gate enable
     - open
   * - event queue of each store
     - smoother_queue
     - 6
     - 912
     - push
     - 2.1% (2.6%)
   * - decision queue
     - smoother_queue
     - 1
     - 56
     - push
     - 0.13%
   * - answer and count registers
     - smoother
     - 1
     - 17
     - decision answered
     - 0.13%
   * - write pointer, fill and run state of each store channel
     - es_ctrl
     - 84
     - 1,260
     - write or fetch on the channel
     - 0.19% (0.20%)
   * - event fields
     - es_ctrl
     - 6
     - 114
     - next event valid
     - 14.4% (38%)
   * - held write, late port A address and data
     - es_ctrl
     - 6
     - 240
     - write accepted
     - 0.70% (0.84%)
   * - slip offer
     - es_ctrl
     - 6
     - 66
     - slip offered
     - 0, no slip
   * - byte FIFO entries
     - add_if_fifo
     - 1
     - 184
     - write
     - 13.8%
   * - request to the mapper
     - add_if
     - 1
     - 18
     - request taken
     - 13.8%
   * - pipeline stages 1 to 6, 9, 10, 12 and 13
     - vt_mapper
     - 10
     - 186
     - valid of the stage before
     - 13.8%
   * - BIP-2 accumulators, sixteen channels a gate
     - vt_mapper
     - 6
     - 168
     - VT byte out of these channels
     - 2.1% (2.4%)
   * - B3 accumulator and value of each STS-1
     - vt_mapper
     - 3
     - 48
     - SPE byte out of the STS-1
     - 4.5%
   * - justification latch
     - vt_mapper
     - 1
     - 168
     - answer
     - 0.13%
   * - count queue
     - cnt_ctrl
     - 1
     - 36
     - push
     - 0.008%
   * - stale bits of each bank
     - cnt_ctrl
     - 2
     - 168
     - hold, count write or swap of the bank
     - 0.004% (0.008%)
   * - counter read data
     - cnt_ctrl
     - 1
     - 32
     - read answered
     - 0.024%
   * - SPI command fields
     - regs
     - 1
     - 48
     - request toggle changed
     - 0.027%
   * - register read data
     - regs
     - 1
     - 32
     - read or counter answer
     - 0.026%

Most gates carry the whole enable, and the register lost its own. A register
keeps a select of its own where one gate serves several words: the BIP-2
accumulators and the latch entries pick their channel, the B3 value loads only
at J1, a store channel's write pointer moves only on a write, and the stale
bits are set or cleared bit by bit.

The queues of the smoother and of the counters and the byte FIFO have one gate
each, opened by a push, and their entries keep the write select of 1.1. With a
gate for each entry, a fault in a compare of the write pointer shows only with
five or more entries queued, which no bench run reaches, and such a mutant
survived sign-off's draw. One gate also draws less, since a queue is written
in a few percent of cycles and a gate's clock pin loads as much as 1.8 flops.

The event gate of a store is open throughout a port reset, since the clear
sweep's request is high while the store is held. The workload holds port 0 in
reset for three superframes, which gives stores 0 and 1 the highest figure.
The request FIFO stays ungated because ACLK writes it in every cycle.
Synchronisers, Gray pointers, reset synchronisers, the registers at SRAM pins
and registers loaded in every cycle have no gate.

With the new gates 9,263 flops sit behind a gate and 2,042 run free.
Synthesis gives 42,408 logic cells against 44,149 for 1.1, because a gated
register needs no hold path, and the start utilisation of the frozen outline
falls from 56.7% to 56.3% (scan netlist 1,022,746 um², flow through placement).
The gated netlist is proved equal to the 1.1 RTL at the ports with ``scan_en``
held at 0 (``make equivalence-release``).

Release 1.6 narrows five of these groups and keeps their gates. An event
queue entry holds 15 bits (720 flops in the six queues), the event fields 90
flops, the channel state 1,092, the held write 228 and the slip offer 24.


Clock tree
----------

We build the clk tree by script (``flow/clock_tree.tcl``) and leave the tree
builder only the trees of the other clocks behind their muxes. The tree is
laid out for power: each clock gate stands at the root of its own registers,
so that a closed gate stops every buffer and wire below it. Only the trunk,
the gates' clock pins and the trees of the ungated registers switch on every
cycle. The SRAM clocks are tapped early on purpose, so that hold at the SRAM
inputs is met by the clock and not by delay cells, and the test clock muxes
are tapped so that in shift mode every domain is clocked with clk. Release
1.4 rebuilt the trunk and its balance (run r28).

* The registers of each gate form a group, and the ungated clk registers
  another. A group is halved at the median of its wider side until each part
  spans at most 300 um (half the perimeter of its box) and fills at most
  eight leaf clusters. The first part keeps the gate, each further part gets
  a copy that shares the enable and ``scan_en``, and each part of the ungated
  registers gets a root buffer. The copies' test enables hang on buffers of
  their own on the scan enable tree, which has no free fanout.
* Inside a part the registers are split into clusters of at most eight, each
  halved again while it spans more than 200 um, with an ``sg13g2_buf_4`` leaf
  buffer at its centre. One drive buffer at the centre of the part feeds the
  leaves, and the root stands beside it, so every register lies two buffers
  below its root and a gate's weak output drives only a short wire.
* The trunk is an H-tree from the CLK pad: a root buffer at the pad's
  core-side pin, a centre node at the medians of the group roots, four
  quarter nodes and sixteen cell nodes symmetric about it at the mean offsets
  of their parts, and region taps of at most eight roots below the cell
  nodes. A cell node drives at most seven regions, keeping a place for a
  mux tap. Each group root goes to the nearest cell node with room, the
  roots that would lose most at their second choice first, so that a full
  cell node passes on the roots that lie nearest another node (1.8: 118
  buffers, 96 regions, the farthest region tap 2,738 um of trunk from the
  pad, run r45). Its nets carry ``clk_trunk_rule``
  (double width and spacing) on Metal4 and Metal5, are routed before any
  other net, and are held as special wiring in every later route. The final
  stage proves their wiring equal to the wiring that the balance used.
* The SRAM ports hang on two ``sg13g2_buf_16`` SRAM nodes beside the root
  buffer, one for each side of the SRAM column, with each port's tap at its
  clock pins, so that the ports lead the registers that launch into them by
  0.36 to 0.44 ns at the fast corner. Port A of the phase memory keeps a
  delay of four buffers in front of A_CLK alone, which the
  read-modify-write loop needs. Each test clock
  mux takes a tap on a cell node or higher.
* The groups are balanced on the trunk's own extraction, taken in the tree
  stage while nothing else is routed, and on the global route below the
  region taps. A group off the aim by more than 40 ps takes another drive
  buffer, then another region tap within 400 um, and only then pads behind
  its root, at most 240, the earliest groups first. In shift mode a muxed
  tree that arrives late takes its tap higher up the trunk, and an early
  one gets pads at the mux.

Figures of the 1.4 layout (r28, commit a0a6966, ``make final
clock-tree-report hold-report``, extracted wires scaled per corner, derates
off), against those of 1.3 from the same scripts:

=============================  =================  =================
clk, func                      1.4                1.3
=============================  =================  =================
registers, slow                2.128 to 2.331 ns  2.156 to 2.376 ns
registers, fast                0.901 to 1.001 ns  0.932 to 1.037 ns
register skew, slow and fast   0.203, 0.100 ns    0.220, 0.105 ns
largest skew in a gate group   0.151 ns (march    0.162 ns (packer
                               engines)           words)
SRAM ports but u_ph A, fast    0.403 to 0.482 ns  0.449 to 0.608 ns
levels to the registers        8 to 10            8 to 11
clock cells                    3,125, 56,060 um2  4,067, 69,000 um2
balance pads                   90, 1,306 um2      998, 14,486 um2
hold cells                     186, 1,838 um2     137, 1,671 um2
=============================  =================  =================

Between the balance and the final extraction every root moves 0.078 ns
later at the slow corner, within 24 ps of that common shift, so the balance
holds where the 1.3 tree lost up to 0.06 ns of its skew. In shift mode the
muxed trees arrive within the clk registers' spread; in 1.3 they came up to
0.13 ns after the latest clk register.

Open points:

* The latest clk register arrives at 2.331 ns at the slow corner, against an
  aim of 2.0 ns. The CLK port and pad take 0.49 ns and the five trunk buffers
  1.20 ns to the region tap (run r31). Five trunk stages are the fewest for the 574 group roots
  under the fanout limit of 8. Inverter trees (run r31) came 0.06 to 0.10 ns
  earlier but took lead from the SRAM taps, which then needed 154 to 202
  hold buffers, and broke the register skew, so the buffer tree stays.
* The march engine gates spread their registers by 0.151 ns at the slow
  corner, just above the 0.15 ns aim, since their parts straddle the SRAMs.
* Hold cells take 1,838 um2, above 1.3's 1,671 um2: 35 buffers at SRAM
  inputs, 15 on scan links, 75 on captures between two domains in shift and
  39 on other shift captures. The SRAM ports of es2 and es3 lead their
  launching registers by 0.38 to 0.42 ns, up to 68 ps less than in 1.3.
* Sign-off's ``clock_skew_ns`` figure is the spread of the clock arrivals
  over all clock pins in shift mode at the slow corner, where clk drives
  every domain through the test clock muxes, SRAM ports included. No limit
  applies to it.

Resets
======

``rst_n`` asserts all domains asynchronously and is released through one
``rst_sync`` (two flops) per free-running clock. Soft resets from the CONTROL
register and from the MBIST sequencer are combined in a flop on clk and then
enter the same synchronisers. SCK runs only inside frames, so the SPI block
has no synchroniser. ``spi_csn`` high clears its bit counter, shift register
and MISO register directly, and ``rst_n`` alone clears the request toggle and
the held fields.

.. list-table::
   :header-rows: 1
   :widths: 18 10 26 46

   * - reset net
     - clock
     - asserted by
     - units
   * - ``core_rst_n``
     - clk
     - ``rst_n``
     - ``regs``, ``smoother``, ``cnt_ctrl``, MBIST, clk side of the SPI
       crossing
   * - ``port_rst_n[n]``
     - clk
     - ``rst_n``, port_reset[n], MBIST
     - framer, seven demultiplexers and packer of port n, clk side of its
       input stage, channel state and write path of stores 2n and 2n+1
   * - ``bus_rst_n``
     - clk
     - ``rst_n``, bus_reset, MBIST
     - ``vt_mapper``, clk side of ``add_if``, fetch path of all six stores
   * - ``rclk_rst_n[n]``
     - rclk n
     - as ``port_rst_n[n]``
     - RCLK side of input stage n
   * - ``aclk_rst_n``
     - aclk
     - as ``bus_rst_n``
     - ACLK side of ``add_if`` but its output registers
   * - ``aclk_out_rst_n``
     - aclk
     - ``rst_n``, through ``core_rst_n``
     - output registers of ``add_if``, so that a bus reset or MBIST leaves
       each output to go idle at the next ACLK edge

The minimum lengths follow from the slowest clock and the release:

* ``rst_n`` low for at least 1 us with all clocks running. Three ACLK cycles
  (154 ns) reach every flop, and the two-flop release adds two more.
  ``spi_csn`` must be high while ``rst_n`` rises.
* A soft reset bit set for at least 1 us. It is set and cleared by two SPI
  frames, which are at least 2.4 us apart at 20 MHz, so any host meets it.
* ``spi_csn`` high for at least 100 ns between frames.

A store controller's fetch path sits on the bus reset, not the port reset, so
a port reset never stalls the mapper. While its port is in reset, and during
the clear sweep that follows (one clear event per store channel, 14 cycles),
the controller answers fetches at the normal latency with all ones. Both
sides of every crossing are reset by the same source, so no handshake is left
half done.


Test modes
==========

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 30 36

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - timed
   * - func
     - 0
     - 0
     - all six at speed, gates working
     - everything
   * - shift
     - 1
     - free
     - every domain muxed to clk, 25 MHz
     - shift paths, scan ports, capture paths between all domains
   * - mbist
     - 0
     - 0
     - as func, march engines running at 140 MHz
     - engines, SRAM BIST ports, SPI and all functional paths

In test mode the clock muxes select ``clk`` for all domains, the reset
synchronisers pass ``rst_n`` straight through, the soft resets are masked and
the SPI frame reset follows ``rst_n``. The shift-mode constraints leave
``scan_en`` free, so the capture cycle between domains is timed on the muxed
clock and its hold is repaired too. Every flop is a scan flop, stitched by
placement into eight chains whose lengths are within 5% of each other. The
scan pads are listed in *Haramosh-VTM interface*, section Test modes and
scan. No chain ends on the first stage of a synchroniser, and no test or BIST
cell sits between an SRAM's functional pins and the registers that drive and
capture them.
``scan_en``, ``test_mode`` and the nine synchronised resets are buffered
after stitching by trees of their own, at most eight loads a cell, which the
later repairs leave as they are.

Scan chains by clock leaf
-------------------------

Stitched by location alone, many links of a chain join flops on different
branches of the clock tree. In the shift hold check at the fast corner, the
capturing flop then often sees its clock late against the launching one, and
the hold repair pads the link. The tree stage therefore stitches the chains
again once the tree is built, before any timing repair. A flop's leaf is the
clock net at its clock pin, so the step does not depend on how the tree was
built.

The stitch stage's rules hold. Every chain still runs from its scan-in pad to
the scan-out multiplexer of its ``add_data`` bit, the bands are cut from
north to south with equal flop counts, falling-edge flops lead their chain,
and no chain ends on the first stage of a synchroniser. Within a band the
flops of one leaf follow each other, and the leaves are walked as a tour
whose links are priced by distance and by the capture lead that the timer
would see. That lead is the late clock arrival at the capturing flop less the
early arrival at the launching one, less the credit for the clock path they
share. A lead of up to 20 ps is free, and each ps beyond it costs 10 um of
tour. A link between two clocks other than ``clk`` (such as ``aclk`` into
``sck``) is kept out of the chains, because func times it on the two clocks'
edges as if it were a real path. The chain lengths come out as before
(1,414 for chain 0 and 1,413 for the others). On the gated netlist of
release 1.2 the 32 falling-edge flops of the SPI MISO register fall into the
band of chain 6 and lead it, where 1.1 had them in chain 7 (*Haramosh-VTM
integration notes*, section Scan, gives the table).

The tree stage writes the chains to its own ``chains.rpt``, in the stitch
report's format, and the figures below to ``scan_leaf.rpt``.
``make checks-final`` simulates the shift on the routed netlist with that
report. CI stops at detailed placement and still uses the stitch report.

We measured the step with ``make THREADS=4 final hold-report`` on the netlist
with the spare cells of commit 890ffe7, once as stitched by location only
(commit 890ffe7) and once stitched again by leaf (commit 3ab69fe). The lead
figures are the tree stage's estimate from placement, before repair. The
hold buffers and utilisation are measured on the final database.

======================================  ===============  ===============
figure                                  by location      by leaf
======================================  ===============  ===============
links between two leaves                7,807            1,654
links with a capture lead over 50 ps    1,739            91
links with a capture lead over 100 ps   430              21
scan wire, flop to flop (Manhattan)     294,714 um       250,486 um
scan_shift hold buffers (links padded)  631 (456)        16 (12)
all hold buffers                        2,467            1,887
hold buffer area                        27,205 um²       23,130 um²
routed wire length                      3,020,841 um     3,035,027 um
utilisation start/placed/routed         57.1/59.0/61.2%  57.1/59.0/61.2%
======================================  ===============  ===============

Release 1.1 had 168 scan_shift hold buffers (run r18), with the order by
location that its placement gave. With the spare cells the placement moved,
and the same rule needed 631. All twelve links that the leaf order still pads
join leaves under different clock gates or clock multiplexers.

On the layout stitched by leaf we ran the sign-off command's design, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions checks. All passed but slack, which failed setup in func and mbist
at the slow corner by 0.245 ns (hold +0.088 ns), on the phase memory's
read-modify-write loop from ``B_DOUT[5]`` to ``A_DIN[13]`` (5 endpoints). That
loop holds no scan or spare cell. In the flow's final report its logic took
2.68 ns, against 2.08 ns in the layout stitched by location, whose final
report met it by +0.28 ns. After the detailed route stage, on the routed
repair's own wires, the layout by leaf read -0.83 ns of setup slack and the
one by location -1.27 ns, so the two parted only at the final extraction. A
second run by leaf with 30 ps of free lead (``flow/scan_leaf.tcl`` changed by
hand, not committed) gave 17 scan_shift hold buffers and missed the loop by
0.30 ns in the flow's final report, on ``A_DIN[14]``, so the miss is not one
run's accident. DRC, LVS, power, IR, gatesim and the frozen check were not
run on either layout. Both layouts had the tree builder's own tree of 1.1
with hold buffers on the SRAM inputs. On the release 1.2 layout, with the
SRAM clocks tapped from the trunk and the chains by leaf, the loop meets
setup by +0.47 ns at the slow corner (run r21), and its cause on the earlier
tree was not traced further.


Area and outline
================

The core is sized by one rule: core area = (standard cells of the
scan-inserted netlist + SRAMs) / 0.56. The SRAM areas come from the LEF
outlines.

=======================================================  ============
item                                                     area (um²)
=======================================================  ============
6 x RM_IHPSG13_2P_256x16_c2_bm_bist, 419.95 x 136.97 um  345,120
RM_IHPSG13_2P_256x32_c2_bm_bist, 702.83 x 136.97 um      96,270
RM_IHPSG13_1P_256x32_c2_bm_bist, 416.64 x 118.78 um      49,490
SRAMs                                                    490,880
=======================================================  ============

The height is 397 rows (1,500.66 um). The floorplan centres the 1,206.71 um
store column to the nearest row, which leaves 147.42 um below it and
146.53 um above it for the store controllers at its ends and for the
west-east routes that cannot cross the SRAMs below Metal5. The SRAMs keep
their sizes, so the row count stays. The width follows from the area,
rounded up to whole sites.

``scripts/size_outline.py`` applies the rule. It reads the floorplan check's
start utilisation line (``--report``), a scan DEF (``--scan-def``) or the
two areas (``--areas``), and prints the core in sites, rows and um with its
start utilisation, the bands at the column, the die, and the two settings
``core_sites`` and ``core_rows`` for flow/config.tcl. It stops on an input
that it cannot parse. The outline stays a committed setting, and the
floorplan check fails a layout whose core is not the one those settings
give.

=========================================  ============  ===================  ===========
scan netlist (um²)                         sites x rows  core (um)            start
=========================================  ============  ===================  ===========
1,015,378, RTL frozen at e7cae22 (1.0)     3,735 x 397   1,792.80 x 1,500.66  55.99%
1,045,563, release 1.5                     3,809 x 397   1,828.32 x 1,500.66  56.00%
941,007, 10% below release 1.5             3,550 x 397   1,704.00 x 1,500.66  56.00%
891,634, RTL frozen at e155331 (1.6)       3,415 x 397   1,639.20 x 1,500.66  56.20%
=========================================  ============  ===================  ===========

The outline of release 1.6 was drawn from the RTL of f8cfcae, with 62
spare registers. Its scan-inserted netlist is 891,400 um² beside 490,878 um²
of SRAMs, so the rule gives 2,468,354 um², 3,427 sites at 397 rows. We draw
the core 12 sites narrower, at 3,415 x 397 sites (1,639.20 x 1,500.66 um,
2,459,882 um²), so that the start of 56.19% stays inside the 56.0 to 56.5%
that the floorplan check holds when synthesis moves by a few hundred um².
The RTL is frozen at e155331, which gives each memory's BIST pin registers
a clock gate of their own after the first layout's clock tree report. Its
scan netlist is 891,634 um² and starts at 56.20%.
The spare step finds 62 grid points on that core (``make spare-grid``), one
for each spare register. With the margins below the die is 2,362.08 x
2,226.42 um (5,258,982 um²), 7.4% below the 5,677,727 um² of 1.0 to 1.5 and
below the 5,480,000 um² that 10% less cells would give at the margins of
1.5 (DR-41). The outline settings are in commit 98d5599.

The floorplan places the SRAMs from the outline. The column stands one halo
east of the 380 um port band, at x 400.32, and is centred in height as
above. The phase memory stands 47 um east of the column on the lowest rows
clear of the core edge, and the counter memory 127 um east of the column
below the top edge. A narrower core therefore narrows only the band east of
the memories, while the port band, the column and its channels keep their
size.

Die margin
----------

From the die edge inward each side holds the seal ring band, the bond pads,
the pad cells and the gap for the core ring.

===============  ======  ===============================================================
part             um      rule or cell
===============  ======  ===============================================================
seal ring band   61.4    inner edge of the kit's seal ring (36.4) plus Pad.dR (25)
bond pad         70      bondpad_70x70, from its LEF
pad cell         180     sg13g2_ioSite, from the IO LEF
core ring gap    50      ring offset 6, two rings of 10 with 5 between, 19 to the pads
margin           361.4   rounded up to 361.44 in x (sites) and 362.88 in y (rows)
===============  ======  ===============================================================

The kit's seal ring script, run at the GDS merge, puts the ring's EdgeSeal
boundary on the die edge. Its innermost shapes end 36.4 um inside it, after
a 25 um boundary box, the 4.2 um Passiv ring, a 3 um gap and the 4.2 um ring
of Activ, metals and vias. We measured this on a ring from the kit's
generator, and it matches the figure measured on the r12 GDS. The ring's
corners are chamfered within 53.2 um of each die corner, well clear of the
corner cells.

The kit keeps Activ 4.9 um from the seal ring (Seal.b), and the values of
its DRC deck give 7.5 um (Pad.d) and a recommended 25 um (Pad.dR) from a
bond pad to EdgeSeal. We take the recommended space. The minimum would give
a band of 43.9 um. Both rules are among the kit's extra DRC rules, which
the main sign-off configuration leaves out. They measure from the pad's
passivation opening, which lies inside the bond pad, to the seal ring's
Activ, so a bond pad on the band meets Pad.dR. The floorplan check holds
every bond pad to the band, and the extra-rule configuration checks both
rules on the final GDS.

The VDD and VSS rings run side by side on TopMetal2 along the south and
north core edges, over the core's whole width. The kit's recommended rule
TM2.bR keeps TopMetal2 lines 5 um apart where one of them is wider than
5 um and they run side by side for more than 50 um, so the rings stand 5 um
apart. The project's own deck in sign-off checks that rule on the final
GDS (``signoff/rules/tm2_wide_space.drc``), since sign-off's run of the
kit's deck does not report it on this chip (run r48).

The 19 um between the outer ring and the pad cells carries the straps from
the pads' rails to the ring. It was 20 um up to release 1.8, when the rings
stood 4 um apart; the inner ring keeps its place 6 um off the core, where
it stands 4.2 um from the easternmost TopMetal1 strap. The pads stand on
the 1 um IO site grid counted from the west and south rows, so an east or
north pad may stand up to one site further in, and the check allows that
site.

Each side has 16 pads of 80 um (1,280 um), which fit with room to spare, so
the core sets the die and the pads do not. Releases 1.0 to 1.5 used a 70 um
seal ring band, 370 um a side, which gave a die of 2,532.96 x 2,241.54 um.
With the 61.4 um band the same core gives 2,515.68 x 2,226.42 um.

Outlines of 1.0 to 1.5
----------------------

The plan estimated 620,000 um² of standard cells. The measured cells (45,644
after scan insertion, 1,015,380 um², run record r03) need 64% more, so the
plan's starting core of 1,490 x 1,340 um would have started at 78% (run
record r02), and we sized the core by the rule of this section instead.
The RTL was frozen at commit e7cae22, and its scan-inserted netlist, measured
in the floorplan check (``start utilisation 56.0% (scan netlist 1015378 um2,
SRAMs 490878 um2)``), gave the outline of 1.0 to 1.5: core area =
(1,015,378 + 490,878) / 0.56 = 2,689,744 um², shaped to 1,792.80 x
1,500.66 um (55.99%), and the die 2,532.96 x 2,241.54 um (5,677,727 um²),
which the sign-off configuration holds as a goal on die area. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

One such change followed. The M12 framer now confirms its frame on a second
M-frame before it passes payload (commit 4897cdc, for the failing bench runs
ds2_random and ds2_mimic). It added 560 logic cells (44,291), and the start
utilisation of the frozen outline rose to 56.4% (scan netlist 1,025,559 um²),
within the 2 points that the floorplan check allows.

Release 1.1 changes two units, each for a failing run, in the same outline,
pad ring, macro places and power grid:

* The M12 framer checks one taken candidate at a time on its F, M and C bits
  while its F ring sweeps on, so that payload copying F is not framed (bench
  run ds2_mimic, finding R3-2). It adds 857 um² of cells to each of the 21
  DS2 demultiplexers.
* Each store channel keeps its fill instead of a read pointer, so that a
  full store is not taken as empty and every overflow counts a slip (store
  unit bench and bench run collide, finding C-1). The fill takes the width
  of the read pointer, and the address arithmetic gets shorter.

Logic cells went from 44,291 to 44,149, and the start utilisation to 56.7%
(scan netlist 1,034,210 um², run r18), within the floorplan check's 2 points.


Area recovery in release 1.6
----------------------------

Release 1.6 takes standard-cell area out of the scan netlist without
removing a function, so that the 56% rule gives a smaller core and die. The
area record of 1.5 (run r36) and a synthesis of the 1.5 RTL without the
register keep policy, which drops and joins registers that equal others or
are constant from reset on, point at the changes below. That synthesis is a
finder only, since the flow keeps every register by name. A register saved
is about 64 um² of the scan netlist (sg13g2_sdfrbpq_1). The target is 10% of
1,045,563 um², about 104,600 um².

Each change was measured alone on the 1.5 RTL (synthesis standard cells
without pads and SRAMs, 868,572 um² and 11,447 registers in 1.5).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - change
     - registers
     - um²
     - hazard
   * - The packer's write queues keep the store channel of each finished
       word, and the store reads the word from the packer's word register.
     - -768
     - -48,846
     - A queued word must be taken before the next bit of its DS1 reaches
       the word register (Bursts and queue depths). Assertions in
       ds1_pack check it in every run.
   * - Fill and write pointer widths follow ES_DEPTH: 8 and 4 bits at 12
       words.
     - -230
     - -24,183
     - The fill of 0 to 192 bits and the refill target of 96 bits are
       unchanged. The read words keep the pointer width plus a borrow.
   * - The store controller's events and the smoother's queues hold the
       store channel (4 bits), and the global channel is formed after the
       arbiter's pick.
     - -162
     - -11,229
     - The global channel must add no logic to the one-cycle loop of the
       phase memory. The bypass compare subtracts the port base instead.
   * - The fetch pipeline carries the 4-bit count instead of 8-bit masks.
     - -102
     - -6,827
     - FETCH_LAT stays 5 cycles.
   * - The slip channel is formed from the store channel, and the held
       write keeps one bit for its type.
     - -48
     - -1,841
     - none at the ports.
   * - One march sequencer for the six stores and the phase memory, with
       a copy of the pin registers, a capture, a compare and a result for
       each memory.
     - -494
     - -32,996
     - The copies keep every net at the BIST pins of one memory (DR-44,
       DR-45). The cycle count and every result per SRAM stay.
   * - Synthesis at its high effort.
     - 0
     - -9,594
     - About 30 s more synthesis time.
   * - 62 spare registers for the 62 spare grid points of the new core.
     - -8
     - -392
     - DR-38. The 8 clusters that the smaller core loses take 1,713 um²
       more out of the scan netlist.

All changes together give 741,522 um² of standard cells in synthesis
(-14.6%) with 9,635 registers, and a scan netlist of 891,400 um² (-14.7%).

None of these changes moves state into an SRAM. The area record gives the
ports of the phase memory busy in every cycle of a burst at the smoother's
worst case, and the counter memory's bank swap within 24 cycles of its bound
(DR-39), so neither has cycles to carry moved state. The stores' ports have
free cycles at the worst case, but the store controller reads and writes a
channel's fill, pointer and run state in the cycle of each fetch and write
decision, so state in the store's unused words would add a read before each
decision and lengthen the fetch latency that the mapper counts on. Every
register and field of the SPI map, every count, alarm and BIST result, the
12-word depth and the eight SRAMs stay as they are. The collision table
gains one row, for the packer's word register (DR-46).

Candidates not taken:

* Per-channel arrays in the unused SRAM words (88 words of each store, 172
  of the phase memory), for the reasons above.
* A smaller F hunt ring in the DS2 framers (672 registers), because the
  ring sets the reframe time that the bench holds.
* Narrower add bus FIFOs. Their depth of 8 follows from the bus request lead.


Spare cells
===========

Release 1.2 carries spare gates, so that a logic fix in a later revision can
be made in the metals alone. The scan stage sets them down in clusters on a
180 um grid, right after the flop swap, so that they count in the start
utilisation and global placement works round them. A cluster takes the free
row span nearest its grid point, at least 35 um from every SRAM (the 20 um
halo and the four capture rows in front of the pins) and 30 um from the core
edge, where the port registers stand. The soft blockages in the store
channels only steer the placer, so clusters may stand there. A grid point
with no free span within 90 um, such as one over an SRAM, gets no cluster.

Every cluster holds the same 18 cells in one row, FIRM and dont_touch, so
that placement and repair leave them. The gates' inputs are tied low, at
most eight to a tie cell (Liberty's fanout limit), and their outputs are
open.

From release 1.5 each cluster also holds a spare register, so that a later
metal-only change can add state. The RTL keeps one register for each grid
point, 62 in the core of 1.6 (``u_core.u_spares.spare_q[0..61]``, 70 in
1.5), data input 0, output unread, that
synthesis keeps by their attribute, so every equivalence step still pairs
each register by name. The scan stage sets ``spare_q[k]`` down in cluster k
after the flop swap, as the same scan flop as the design's registers
(sg13g2_sdfrbpq_1), and moves its data input to the cluster's tie. Its
clear stays on the core reset and its clock on clk, so the reset fanout
trees and the clock tree take it like any other register, and scan
stitching puts it on the chain that its place gives. The stitch, fanout and
clock tree steps lift the dont_touch mark only while they move one of its
pins. A clear tied low would hold the flop in reset, so it would shift a
constant 0 and break its chain. A taken spare register gets the core reset
that the reset rules ask of new state.

A change takes a spare register by moving its data input from the tie to
the new logic and joining the new loads to its output net, which keeps its
chain link (the scan input of the next register on the chain).

==================  ===========  ======  ===========
cell                per cluster  total   area (um²)
==================  ===========  ======  ===========
sg13g2_inv_2        2            140     1,016
sg13g2_buf_2        1            70      635
sg13g2_nand2_1      2            140     1,016
sg13g2_nor2_1       2            140     1,016
sg13g2_and2_1       1            70      635
sg13g2_or2_1        1            70      635
sg13g2_xor2_1       1            70      1,016
sg13g2_mux2_1       1            70      1,270
sg13g2_a21oi_1      1            70      635
sg13g2_o21ai_1      1            70      635
sg13g2_tielo        4            280     2,032
sg13g2_sdfrbpq_1    1            70      4,445
all                 18           1,260   14,987
==================  ===========  ======  ===========

The stage lists every cluster with its place, cells and area in
``spares.rpt`` beside the scan database, and the spare instances are named
``spare_<cluster>_*``, while the spare register keeps its RTL name. The 70
clusters of the 1.5 layout (run r33), each 16.8 um wider than in release 1.4
for its register and centred on the same grid point, stand at these places,
given as the south-west corner of each cluster in core coordinates (um):

=========  ========  ============================================================================
row y      clusters  x
=========  ========  ============================================================================
86.94      6         61.4, 241.4, 421.4, 601.4, 775.2 (below the stores), 1,681.4
268.38     7         61.4, 241.4, 961.4, 1,141.4, 1,321.4, 1,501.4, 1,681.4
321.30     3         421.4, 601.4, 781.4 (lowest store channel)
449.82     8         61.4, 241.4, 855.8, 961.4, 1,141.4, 1,321.4, 1,501.4, 1,681.4
627.48     8         61.4, 241.4, 855.8, 961.4, 1,141.4, 1,321.4, 1,501.4, 1,681.4
759.78     3         421.4, 601.4, 781.4 (middle store channel)
808.92     7         61.4, 241.4, 961.4, 1,141.4, 1,321.4, 1,501.4, 1,681.4
986.58     8         61.4, 241.4, 855.8, 961.4, 1,141.4, 1,321.4, 1,501.4, 1,681.4
1,168.02   10        61.4, 241.4, 421.4, 601.4, 781.4 (top store channel), 961.4, 1,141.4, 1,321.4, 1,501.4, 1,681.4
1,319.22   3         961.4, 1,141.4, 1,321.4 (below the counter memory)
1,349.46   4         61.4, 241.4, 1,501.4, 1,681.4
1,391.04   3         421.4, 601.4, 781.4 (above the stores)
=========  ========  ============================================================================

In the flow-ci run of commit 890ffe7 (release 1.2) every register lay within
235 um (Manhattan, to a cluster's centre) of a cluster, and half of them
within 89 um, measured on its placed DEF. The stage also reports the farthest row site, 358 um away in the bottom
row under the phase memory, where no cluster may stand because that row lies
within 30 um of the core edge (358.1 um in the 1.5 layout as well). The
spares add 14,987 um² to the scan netlist of 1.5, whose start utilisation is
57.1% (scan netlist 1,045,563 um²), within the floorplan check's 2 points.
After placement the floorplan check reads 58.9%, under its ceiling of 60%
(CI at commit 7cad378).

Cluster count of an outline
---------------------------

Grid points lie at 90 + 180·k um from the west and south core edges, inside
the core, so the count of clusters follows the outline. The scan stage stops
unless the RTL holds exactly as many spare registers (``SPARE_FLOPS``) as the
grid has clusters, so the count of a candidate outline is needed before the
RTL is frozen. ``make spare-grid SPARE_GRID_WIDTHS="1680 1700"
SPARE_GRID_ROWS=397`` draws the floorplan of the checkout's synthesis netlist
on each width (um) in a folder of its own under build/spare_grid, where the
spare step counts the clusters by its own rule and lists them in
``spare_grid.rpt`` without placing them. At the 1.5 outline it lists the 70
places of the scan stage. On the 1.5 netlist at 397 rows:

==========  =====  ========
core (um)   sites  clusters
==========  =====  ========
1,680.00    3,500  62
1,690.08    3,521  62
1,700.16    3,542  62
1,709.76    3,562  62
1,710.24    3,563  70
1,792.80    3,735  70
==========  =====  ========

The grid column at x 1,710 exists only in a core wider than 1,710 um, and
its eight clusters go with it. A core of 3,563 sites or more keeps 70
clusters, while a narrower one needs ``SPARE_FLOPS`` = 62. Without that
column the farthest row site of the 1,700.16 um core lies 438.6 um from a
cluster, in the bottom row at the east edge, against 358.1 um in the 1.5
layout (trial of the 1.5 netlist with ``SPARE_FLOPS`` = 62).

Clock power of the spare registers
----------------------------------

The spare registers take ungated leaves, since a gated part would need an
enable that a later change must turn on and a tie of its own. They switch
nothing but their clock, so their cost is the clock pin power of a flop at
the full rate. The power breakdown of release 1.4 (``make
power-breakdown`` on the sign-off power run of run r29) gives the estimate:
the median internal power of the 263 sg13g2_sdfrbpq_1 whose clock runs at
the full rate while their output never toggles is 6.01 uW at the typical
corner on the workload.

=====================================================  ==========
item                                                   mW
=====================================================  ==========
internal power, 70 × 6.01 uW (sequential)              0.42
ungated leaf buffers, 70 / 8, so 9 × 5.91 uW           0.05
input load of those buffers on the tree, about         0.01
all, workload power                                    0.48
clock network (the last two rows)                      0.06
=====================================================  ==========

A leaf buffer's figure is the mean power of the 124 ungated leaf buffers of
the same run (``clk_free_*``), which includes the switching of the clock
pins and wire that each drives. The targets of release 1.5 are therefore
11.07 + 0.06 = 11.13 mW for the clock network and 26.72 + 0.48 = 27.20 mW
on the workload, both below release 1.3's 11.75 and 27.40 mW, before the
fixes. The fix of C-2 adds no register. It clears the 168 justification
latches of the mapper at the requests of slots 0 to 98 of each phase 0
frame, 99 of about 70,000 clk cycles a superframe, which adds no measurable
clock power. The fix of C-7 adds 75 flops to add_if: 24 in ``flight_epoch``
on the full clk rate without a gate (24 × 6.01 uW, 0.14 mW), 24 in the
request FIFO on ACLK (0.02 mW), 24 in the byte FIFO behind its write gate
and 3 in ``epoch`` (together under 0.03 mW), about 0.20 mW with their leaves.
With both, the targets are 11.20 mW and 27.40 mW, the second at the limit
that release 1.3 sets.

Sign-off measured 11.49 mW and 27.74 mW on the 1.5 layout (run r33), so the
workload power is 0.34 mW above that limit. By the power breakdown the spare
registers take 0.53 mW (0.11 clock tree, 0.42 clock pins) as derived, and
add_if 0.46 mW more than in 1.4 (its clock tree 0.27, its clock pins 0.18),
more than twice the estimate for the wider epoch. The other units together
changed by 0.03 mW. A gate for the spare registers whose enable is tied
low leaves them without a clock in func and mbist, which the constraints do
not allow (run r33). A gate whose enable comes from a register that resets
to 0 does not have that fault, since the timer sees a clock through it in
every mode.

Metal-only ECO
--------------

Release 1.3 uses seven of the spares (3 inv_2, 2 buf_2, a nor2_1 and an
and2_1) to fix C-3 to C-6 in the metals. rtl/, the tests and the flow stay
those of 1.2, so that make still builds the 1.2 database, and ``make
eco-layout`` starts from it only when its final DEF has the release's
SHA-256. The 1.3 sources are the tree with the patches in eco/ applied
(``make eco-src``), and the change list ``eco/changes.tcl`` names each
rewired pin, the kind of spare and the nets it may take an input from. The
script picks the nearest free spare whose pins the 1.2 wiring does not cover,
and then:

* takes from each net that loses pins only the branches that served those
  pins, on Metal1 to Metal3, and leaves a branch that climbs to Metal4 as a
  stub on its net, cut below the via so that Metal4 and above keep every
  shape,
* routes the new nets and a new branch to each pin that a net gains in a
  scratch session in which every other wire of the chip is held as fixed
  wiring, on Metal2 and Metal3 only,
* splices those wires into the 1.2 DEF, in which every other net stays byte
  for byte, and fails when a net outside the change list differs, a changed
  net is open, or a shape on Metal4 or above is added or taken.

No cell is added, removed or moved, and antennas are checked without diodes.
The GDS takes every base layer, the seal ring, the kit's fill and the fill of
the unchanged metals from the 1.2 GDS (``make eco-gds``), and the metal fill
is redone on Metal1 to Metal3 only. ``make check-gds-xor`` compares the two
GDS layer by layer, and the 1.3 masks are Metal2, Via1, Via2 and Metal3 (run
r24).

From release 1.5 the rewiring step also takes spare registers. A spare
register is free while its data input is on its cluster's tie. When a
change takes one, its data input moves to the change's source net, its
output keeps its chain net and the change's loads join that net within the
load limit, so the scan chain stays as it was. The change list maps the
taken register to its RTL register for the proof, and ``make eco-trial``
runs a trial change of this kind on a routed database in a folder of its own
(run r34).


Floorplan
=========

The floorplan follows the data flow from west to east. Coordinates are in um
from the south-west corner of the core.

::

                  north pads: test, reset, clk near the middle, SPI to the east
     +----------------------------------------------------------------------------+
     |                 | [ u_es0  R0, pins down ] |  [ u_cnt  R0, pins down ]      |
     |  port 0 input,  |    channel, 100 um       |   SPI, registers, counters     |
     |  framer, demux, | [ u_es1  MX, pins up   ] |                                |
     |  packer         |                          |                                |
   W |  port 1         | [ u_es2  R0            ] |   mapper                       | E
     |                 |    channel               |                 add bus I/F ---|--> pads
     |                 | [ u_es3  MX            ] |                                |
     |  port 2         | [ u_es4  R0            ] |   smoother                     |
     |                 |    channel               |                                |
     |                 | [ u_es5  MX            ] | [ u_ph  MX, pins up, 703 um ]  |
     +----------------------------------------------------------------------------+
        x 0 to 380        x 400 to 820              x 840 to 1,793
                                 south pads: supply only

* The six stores form a column of three facing pairs at x 400 to 820. In
  each pair the upper store is R0 and the lower one MX, so both pin edges
  face a 100 um channel. With 10 um halos on the pin edges, 80 um (21 rows)
  remain for the registers at the pins, the BIST capture banks and the hold
  delay cells on the SRAM inputs, about 35% full. March engines may sit at
  the channel mouths.
* A pair is 2 x 136.97 + 100 = 374 um tall and the pairs are 40 um apart, so
  the column is 1,202 um tall, 1,207 um after rounding to rows. That
  leaves about 147 um above and below it for the store controllers at its
  ends and for the routes that pass it below Metal5.
* Each DS3 port sits in the west band beside its pair, its input flops
  within 100 um of its pads. The mapper sits against the east side of the
  column, so its reads from all six stores stay short.
* ``u_ph`` lies on the south edge of the east band, MX with its pins up, at
  x 867 to 1,570, clear of the column's halo at 840. The smoother sits on the
  rows directly above its pin edge.
* ``u_cnt`` lies on the north edge, R0 with its pins down, beside the SPI and
  register block.
* Only R0 and MX are used. Halos are 20 um, 10 um on pin edges, and no macro
  edge is less than 20 um from the core edge.
* The bus output and marker flops sit within 100 um of the east pads, the SPI
  flops near the SPI pads.
* Signals route on Metal1 to Metal5, and only Metal5 crosses an SRAM. Power
  uses a core ring and straps on TopMetal1 (vertical) and TopMetal2
  (horizontal), fed from 8 VDD and 8 VSS pads, with Metal5 straps across each
  SRAM to its Metal4 VDD, VDDARRAY and VSS pins. Static IR drop is held to 3%
  on each rail.

The west side carries the three DS3 ports, north to south. The north side
carries test, reset, clock, counter strobe, interrupt and SPI. The east side
carries the add bus with its clock and marker, and three I/O supply pads at
its south end beside ``u_ph``. The south side carries supplies only. The
full pad order is in *Haramosh-VTM interface*, section Pads.


Power grid
==========

The grid is laid out as the floorplan describes. Besides the 3% of static
IR drop, every wire and via of VDD and VSS must stay within the DC current
densities of the technology LEF, and each core supply pad within its
rating. The sign-off command does not measure electromigration, so
``make check-em`` does, as one of the checks that ``make signoff`` runs
after the command.

Electromigration check
----------------------

The router's grid solver reads the routed database with every cell at its
power of the workload, taken from the cell table of sign-off's power step
(48.6 mW at the typical corner). The pads' share is drawn from VDD and VSS
as well, which errs high. Each core supply pad is a source at 1.2 V or 0 V
where its bond pad meets the cell. The solver writes the current of every
piece of the grid and the grid itself as a SPICE deck, and the check
compares:

* the current of each wire with the layer's density times the wire's width,
  which it takes from the piece's resistance in the deck
* the current of each via per cut with the cut layer's density, read as mA
  per cut as in the process specification, with the cuts counted from a
  second deck whose cut layers are 1 ohm higher
* the current that crosses each supply pad's outline with the pad's rating

We take sign-off's cell table rather than the activity, because the router
prices the same activity on the r08 layout at 34.1 mW. Its internal power
of the flops' clock pins is half of sign-off's. Where the solver reports a
rail as one piece across several cell taps, the check adds the taps'
current to it, so the Metal1 figures are upper bounds. A pad's figure
counts the current that passes along the pad ring through it twice and is
an upper bound as well.

The check fails on any ratio above 1. It also fails when a file is missing,
a line does not parse, a net has no current, the cell table's power differs
from sign-off's by more than 1%, or the pads of a net carry less than 98% of
the current drawn. The bad case in ``tests/cases/em_excess`` is a strap
whose 2 um TopMetal1 piece carries 30 mA, and it must fail the check.

Limits
------

The LEF's densities are those of the *SG13G2 Process Specification*,
section Maximum Current Densities, which hold for less than 0.01% failures
in 11 years at 105 °C. The chip is timed up to 125 °C, so we derate them to
125 °C by a factor of 0.5. That is what Black's equation gives with a
current exponent of 2 and an activation energy of 0.9 eV. The kit gives no
activation energy, and a lower one would derate less.

The kit states no current rating for ``sg13g2_IOPadVdd`` or
``sg13g2_IOPadVss``. We rate a pad by its supply port at the bond pad
edge, which the pad LEF gives as 70 um wide on Metal2 to TopMetal2, as if
Metal2 alone carried the current: 70 um x 2 mA/um x 0.5 = 70 mA.

Results of r08
--------------

On the signed-off layout of run r13 the check passed again (``EM PASS``):
the worst Metal1 rail carries 0.48 (VDD) and 0.39 (VSS) of the derated
limit, every other layer and via stays under 0.09, and the busiest supply
pad, ``u_pad_vss_w0``, carries 12.2 mA of its 70 mA. The detail below is
that of r08.

We ran ``make check-em`` on the routed layout of run r08 with sign-off's
power output of that layout. It passed in about 11 s on 2 threads. The worst
piece is a 0.44 um VDD rail from x 1354.9 to 1451.8 um at y 1561.1 um,
with 0.113 mA against 0.220 mA. The worst Metal3 to Metal5 pieces lie in
the pad ring, which is made of the pad cells' own pins. Pads are listed by
the side and number in their names (w0 is ``u_pad_vdd_w0`` or
``u_pad_vss_w0``).

=========  ===================  ==========  ==========
layer      derated limit        VDD ratio   VSS ratio
=========  ===================  ==========  ==========
Metal1     0.5 mA/um            0.51        0.47
Via1       0.2 mA per cut       0.03        0.03
Metal2     1 mA/um              0.03        0.01
Via2       0.2 mA per cut       0.03        0.03
Metal3     1 mA/um              0.09        0.06
Via3       0.2 mA per cut       0.03        0.03
Metal4     1 mA/um              0.08        0.07
Via4       0.2 mA per cut       0.03        0.03
Metal5     1 mA/um              0.08        0.07
TopVia1    0.7 mA per cut       0.02        0.02
TopMetal1  7.5 mA/um            0.06        0.04
TopVia2    5 mA per cut         0.04        0.02
TopMetal2  8 mA/um              0.06        0.03
=========  ===================  ==========  ==========

======  ========  ========
pad     VDD (mA)  VSS (mA)
======  ========  ========
n0      3.00      2.35
n1      8.38      7.11
s0      5.11      2.66
s1      0.02      0.01
s2      0.04      0.03
s3      9.85      8.78
w0      9.16      12.09
w1      7.81      10.28
all     43.35     43.31
======  ========  ========

The drawn current is 40.46 mA on each net, so the pads carry at most
12.1 mA (``u_pad_vss_w0``) of their 70 mA. The core ring is joined to the
pad ring by straps on its west and east sides only. The north and south
pads therefore feed the core along the pad ring, and the pads in the middle
of the south side carry almost nothing. The figures are at the typical
corner's 1.2 V. The fast corner's 1.32 V would raise the dynamic current by
about 10%, which the margins above cover.


Timing budgets at the slow corner
=================================

The figures below are pre-layout estimates at slow_1p08V_125C. SRAM values
come from the kit's slow Liberty tables at about 0.15 ns clock slew and 10 fF
load. A 5% late derate applies to delays, and the setup uncertainty is
215 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - path
     - derivation (ns)
     - budget
   * - ``u_ph`` B_DOUT, bypass mux, update, A_DIN (DR-1)
     - 7.142 − 0.215 − 5.60 (B_DOUT 5.33 x 1.05) + 0.74 (A_DIN setup is
       −0.74)
     - 2.07 ns
   * - ``u_ph`` B_DOUT to the bypass operand register
     - 7.142 − 0.215 − 5.60 − 0.24 (mux) − 0.34 (scan flop setup)
     - 0.75 ns
   * - store DOUT to its capture register (DR-15)
     - 7.142 − 0.215 − 5.39 (DOUT 5.13 x 1.05) − 0.34
     - 1.20 ns
   * - ``u_cnt`` DOUT to its capture register
     - 7.142 − 0.215 − 5.44 (DOUT 5.18 x 1.05) − 0.34
     - 1.15 ns
   * - bus outputs, clock-to-out into 10 pF
     - 0.2 ACLK pad, about 1.5 mux and tree, 0.5 flop, 0.3 wire, 4.3 output
       pad, about 6.8 in all
     - 12 ns
   * - ``spi_miso`` from falling SCK into 10 pF
     - as the bus outputs, about 6.5 in all
     - 12 ns
   * - DS3 data setup
     - 22.353 − 10 − 0.215 − 0.2 (pad) − 0.3 (setup), plus the clock
       insertion
     - 11.6 ns
   * - ``add_mark`` and SPI input setup
     - 51.44 or 50, less 25 − 0.215 − 0.5
     - 24 ns
   * - input hold
     - 2 ns board hold, less the flop's hold and 0.05 uncertainty, must
       exceed the clock insertion at the input flop
     - insertion below 1.7 ns

* The read-modify-write of ``u_ph`` has 2.07 ns for a mux, a 3:2 row and a
  16-bit prefix adder, about 2.0 ns. Everything that depends only on the
  event (type decode, fill, the constant −1536, the busy check) is prepared
  in stage 1, and at most one carry-propagate add follows the bypass mux. The
  filter and the decision work on separate fields of the word. If placement
  still shows the path short, port A's clock pin is fed from a later point of
  the tree (useful skew up to 1 ns), with hold repaired on port A's other
  inputs.
* The bypass register does not take the new state, because the new state
  arrives about 1 ns too late for a flop. It takes stage 2's operands (the
  old word after the bypass mux and the event fields), and the next cycle
  recomputes the update from them. The bypass select is registered in
  stage 1.
* Capture registers sit at the DOUT pins with no logic in front of them.
  Every path across the core is registered at both ends.
* The output pad delay of 4.3 ns is read from the pad's table at 10 pF, above
  the pad's 2.1 pF Liberty limit. The pad pins are given a timing entry for
  the board load.
* SRAM input hold is 0.85 to 0.98 ns at the slow corner and about 0.35 ns at
  the fast corner, against about 0.4 ns of clock-to-output, so each SRAM
  input needs about one delay cell.

Timing closure
--------------

* Once the tree is built, the constraints propagate every clock, so each
  stage after it times the real skew and the late clock on port A of the
  phase memory. Before that change the flow timed ideal clocks there, which
  hid a hold miss at that memory (run r10).
* Each scene takes sign-off's RC: the slow corner at the nominal capacitance
  times 1.12, the fast corner at 0.88, in the estimates and in the extracted
  wires.
* Hold is repaired to 0.05 ns on the tree and the global routes, and to
  0.03 ns by the eco stage on the routed wires, which then follow sign-off's
  slack within a few ps. 39 ends stay under 0.1 ns, nearly all SRAM data
  inputs (run r10).
* ``scan_en``, ``test_mode`` and the synchronised resets are trees built by
  region before detailed placement and kept from later repair (run r09).

Verification
============

The top-level testbench runs twelve times, once for each entry of its run
list. Every run must pass on the RTL in Verilator and in the four-state
simulator, and on both netlists in the sign-off gate simulation. Unit
benches test the smoother against the reference model, the march engines
against faulty SRAM models and the M12 framer against its bit-level model.
The sign-off mutant check counts only the top-level runs. It draws 30
mutants over all modules and 20 more in control logic, and a mutant is
caught when a run fails or hangs.

Two of the checks aim at mutants that a clean line lets through:

* The workload run inverts one C bit in every DS3 and DS2 subframe from its
  first lock on, and every DS1 bit must still arrive. This catches a
  demultiplexer that takes its stuffing vote from the wrong bits.
* The reframe run resets the three ports three times on a clean line whose
  F and M bits are placed by the source. Each port must be in frame within
  one M-frame (4,760 bits, 106.4 us). This catches a framer that loses its
  place when the hunt finds F, which otherwise costs only one or two extra
  M-frames, well inside the 2 ms of *Haramosh-VTM interface*.

Loop runs
---------

Every fill step of the other runs raises the fill. A realigning marker only
postpones reads, because the requests of the new alignment start at slot 4,
so it lifts the mean fill by 0 to about 21 bits. A bus reset in raise_fill
lifts it by 28 to 49 bits. Rate offsets alone are slow: from the residue
``SD_INIT`` = 2048 after a clear, a channel at −100 ppm drifts by
0.077 bits a superframe, and its residue falls by 16 times its offset each
superframe, so the first negative justification comes after about 58
superframes (29 ms). A negative justification in a short run therefore
needs a channel that restarts below the centre while others stay above it.

The three seeded realign runs end with a loop test. It restarts every port,
so that the bench knows each channel's fill from its first data byte, and
then resets one port (port 0, 1 and 2 for seeds 1, 2 and 3) in a phase 0
frame after the V5 bytes. While that port hunts and refills, two
realigning markers at slot 270 of the phase 1 and phase 2 frames lift every
other store by about 43 bits (2 × 193 × 270 / 2430). In the seed 2 run the
second marker is replaced by a bus reset asserted just before edge E+8 of
the first. Both markers come while every channel of the restarted port
still refills, which is the interface's collision row for a realignment
during a refill.

A restarted channel starts at 96 bits with its residue at 2048, and its
mean fill then lies below the centre by an amount set by the row in which
reading restarts. The writes bring 193 bits a frame at an even rate, row 0
reads no data and rows 1 to 8 read 24 bits each, so a restart early in row 1
reads ahead of the writes for the rest of the frame. Words of 16 bits and
the byte reads add their own granularity. The reset slots (1150, or 944
for seed 2) put every restart of the port in row 1 of the frame after the
markers. The DS2 hunt spreads the restarts over about 20 rows in general,
and gate simulation reseeds ``$urandom``, so the bench takes each channel's
restart slot from the bus (its first byte that is not AIS) and computes its
offset with the loop equations of Smoother loop over the read pattern of
its VT. A channel whose offset makes its first justification due by
superframe 9 is named, and the run lasts until every named channel has
justified, or four superframes past the latest due one.

=====================================  ===============  ==============
figure, each run                       restarted port   raised ports
=====================================  ===============  ==============
offset at the restart, bits            about −25        about +43 less
                                                        the row offset
first justification due, superframe    6 (2048 / 400)   4
first justification seen, superframe   6 to 8           5 to 9
justifications in the run              1 negative       1 positive
next one due                           after about 10   7 to 8 later
superframes after the restart          8 to 10          8 to 10
simulated time of the loop test        5.8 to 7.2 ms    (same runs)
=====================================  ===============  ==============

The loop allows one justification of each channel in the run, and none on a
channel whose offset gives no due superframe within it. A restarted
channel's next negative justification comes only after its residue falls
through 4096 again, about 10 superframes later, and each one raises its
fill by one bit.

The loop check judges every decision of a tracked channel. From the DS1
bits that the source has handed to the multiplexers, the source index of
each bit delivered on the bus and the word boundaries after the refill, the
bench keeps an interval of filter values that the chip's filter must lie
in, moved by every write and fetch as the filter equation moves the chip's.
Its width covers a word write up to one bit behind the source, the fetch
lead of up to one more bit, a write and a fetch in either order, the
truncation of avg >> 4, the bytes dropped at a realignment, and one bit of
margin on each side. It was 5.3 bits wide on average and 7.8 at most over
the three runs. The residue then lies in an interval that each decision
moves by 16 times the filter's offset from the centre. A positive
justification must be possible (the interval reaches 4096), a negative one
likewise (it reaches below 0), and a nominal superframe must leave a
residue inside. Any other outcome fails with a line of the form
``loop: store S channel C (port P DS2 D DS1 T) superframe N: ...``.
COUNT over the loop test must equal the justifications decoded from the
bus, channel by channel, and every DS1 must stay locked.

The phase memory's read-modify-write bypass cannot be seen at the ports. A
fault in it corrupts the filter or residue of the channel concerned, and the
loop check fails on it. The planted faults of the bypass remove the
smoother's assertions, so that only this check can catch them.

DS3 losses in traffic
---------------------

The los run ends with test ds3_loss. With every channel locked it raises
``ds3_los2`` for 150 us with RCLK2 running and the line clean, and at the
same time sends two F-bit errors on port 0, which takes that DS3 out of
frame while its line goes on. Port 1 runs on. STATUS must show both DS3s
and their fourteen DS2s out of frame 20 us later. After the return each
channel of ports 0 and 2 counts exactly one slip and port 1 none, ALARM
reads 0x56c, and STATUS shows every framer in frame.

From the loss on, the monitor judges every DS1 bit of the 56 channels by
a single loss check. A channel may go once from its locked data to all
ones. The bits after the AIS may first continue the old position for at
most 15 bits (the rest of a store word begun before the loss) and must then
fit exactly one later position of the channel's own DS1 and no earlier one,
and stay in order from there. Anything else fails with a line of the form
``loss: channel C (port P DS2 D DS1 T): N bits after the AIS (...) match
no position of its own DS1``, or names a jump back, an ambiguous position or a
bit that differs from the source before the AIS or after the return.

M12 framer unit bench
---------------------

The framer unit bench drives one DS2 demultiplexer with streams written by
the framer model, together with the bits at which the model goes in and out
of frame in each hunt. The demultiplexer is reset before every hunt, as the
model starts a fresh framer, and every change of ``oof`` must fall on exactly
the model's bit. No latency is allowed, because ``oof`` is the inverse of the
in-frame flop, and that flop is written by the edge that takes the model's
accepting bit. A frame whose accepting bit is not M3 of the stream is
reported as false, and it must match a false frame of the model. Each hunt
runs on for two M-frames after its true frame. The bench sets no time limit
of its own, since the model's longest hunt under C-bit errors is the longest
of a sample, not a bound.

The streams are:

* ``random``, random payload on a clean line,
* ``mimic_fixed_c``, payload that copies F and holds the C bits of each
  false frame at one value, so that a false candidate keeps unanimous C
  groups and only its M bits tell it apart,
* ``m_spoiled``, a clean line whose M1 reads 1 until six M bits have passed
  after the first take of the true F, so that this candidate is dropped and
  the ring has to come round to F again,
* ``c_errors``, one C bit wrong in every subframe, so that every candidate
  needs the slow confirmation.

We ran ``tests/unit/run.sh`` at commit 9265cb8 (seed 1). Every hunt went in
frame at the model's bit, in Verilator and in the four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - stream
     - hunts
     - true frame, bits (ms) from the start
     - false frames
   * - ``random``
     - 4
     - 9,603 to 11,367 (1.52 to 1.80)
     - none
   * - ``mimic_fixed_c``
     - 6
     - 11,220 to 13,866 (1.78 to 2.20)
     - one, in frame from bit 7,045 to 7,290
   * - ``m_spoiled``
     - 4
     - 17,835 to 18,717 (2.83 to 2.97)
     - none
   * - ``c_errors``
     - 3
     - 14,454 to 15,630 (2.29 to 2.48)
     - none

With ``searching`` inverted in ``m_late`` the candidate on ``m_spoiled`` is
kept, goes in frame 5,880 bits (five M-frames) before the model in each of
the four hunts, and fails the bench. The same mutant also fails
``mimic_fixed_c``, where it frames one M-frame late in one hunt and misses
the false frame in another. CI's unit step runs this mutant and a set of
expectations one bit late as bad cases. The bench, its streams and its bad
cases add about 20 s to that step.

DS3 losses of frame
~~~~~~~~~~~~~~~~~~~

A second bench, ``ds2_hold_tb``, holds one demultiplexer with ``ds3_oof``
and a twin with ``rst_n`` at the same cycles, with no DS2 bits during a hold,
as in the chip, and with the bits of the outage dropped from the stream.
During a hold the first must be out of frame and pass no bit from the next
edge on. After the release the two must agree on every cycle in ``oof`` and
``ds1_valid``, and in ``ds1_data`` where it is taken, and go in frame at the
bits of a fresh framer in the model. ``model/m12_holds.py`` writes three
streams (``hold_random``, ``hold_mimic`` and ``hold_c_errors``) with 29 holds
over 250,686 bits, 16 of them one or two cycles long. The holds fall while
hunting, while a candidate is checked before and after its M3 is found, in
the slow confirmation and in frame. Some drop whole subframes so that a
stale candidate keeps sitting on true F and M bits.

The bench fails when the demultiplexer ignores ``ds3_oof``, when its gate
does not open for it, and when any of ``hunting``, ``tracking``,
``in_frame``, ``hunt_count`` or ``hunt_pass`` is left set, on scratch copies
of the RTL. Leaving ``out_valid`` or ``m_found`` set changes no output, so
no bench can catch it. ``ds1_valid`` needs ``tick``, which stays 0 until
the first bit after the release rewrites ``out_valid``. Every use of
``m_found`` waits for a take, which clears it. CI runs the first case and
the kept ``tracking`` as bad cases in the four-state simulator.

Faults in the changed units
---------------------------

The sign-off draw seldom falls on the few lines that release 1.1 changed, so
the sign-off configuration plants seven faults of its own there, each as a
patch in ``tests/faults/``. The sign-off command applies each to a copy of
the project and runs the named check, which must pass without the fault and
fail with it:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - fault
     - change
     - caught by
   * - m12_c_check_off
     - the candidate check never sees a split C group
     - bench run ds2_mimic
   * - m12_single_confirmation
     - a candidate with a split C group goes in frame at its first confirmed
       M-frame
     - bench run ds2_mimic
   * - m12_payload_while_tracking
     - payload passes while a candidate is still checked
     - bench run ds2_random
   * - m12_ring_skips_offset
     - a failed ring window skips the first offset after it
     - bench run ds2_random
   * - m12_m_late_kept
     - a candidate is kept when six M bits pass without 0 1 1
     - framer unit bench, stream ``m_spoiled``
   * - store_full_reads_empty
     - a full store reads as empty
     - store unit bench
   * - store_overflow_no_slip
     - an overflow of a running channel counts no slip
     - bench run collide
   * - ds2_kept_over_ds3_loss
     - ``ds3_oof`` neither opens the demultiplexer's gate nor clears its
       frame
     - bench run los, test ds3_loss

A confirmation that ignores M1 M2 M3 was tried first and dropped from the
list: a wrong M check drops the candidate in the same cycle, and the drop
takes precedence over going in frame, so that change alters no output.

Mutants that no run can catch
-----------------------------

The mutants below survive the draw. We looked at each one and found no
output that a run can reach within the interface's rules. They stay in the
count, and the bars leave room for them. The draw follows the RTL: on the
gated RTL of release 1.2 (run r21) ``u_regs.toggle_seen`` is no longer drawn
and 27 of 30 are caught, while the others below survive as before.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - mutant
     - why no run sees it
     - what was tried
   * - ``u_regs.toggle_seen`` stuck at 1 in the capture condition of the
       SPI command fields (``regs.sv``)
     - The held fields are then taken up to two cycles early, but only on
       requests that turn the toggle from 0 to 1, and every user of them is
       qualified by ``cmd_valid`` or by a write strobe registered from it.
       The one exception is the gated configuration registers while
       ``scan_en`` holds their gates open. In the netlist ``scan_en`` turns
       every flop into a shift stage, so no run that passes there can look.
     - analysis of every reader of ``cmd_addr`` and ``cmd_wdata``
   * - ``u_stage.avg_filtered`` bit 15 stuck at 0 (``smoother_update.sv``)
     - A clear sets the average to 16 times the fill, at most 4,080 for an
       8-bit fill, and the filter keeps it at or below that bound, so bit 15
       is never 1. Every phase word is cleared by the sweep after a port
       reset before its first filter event, and the march leaves zeros.
     - the bound, and the order of sweep and events in ``es_ctrl``
   * - bit 3 of the read pointer synchronised into ACLK in the request FIFO
       stuck at 0 (``add_if_fifo.sv``)
     - A published pointer r of 8 or more is then read as 15 − r, so the
       level seen by the writer is off by an odd number and only an odd
       level can look full. The reader takes, pops and publishes a request
       within four ``clk`` cycles (28.6 ns), less than one ACLK period, so
       the writer sees two entries at every write after the first two. An
       odd level needs ACLK faster than 35 MHz or test mode, where the
       request FIFO overflows in the real design as well.
     - analysis at the specified clocks
   * - ``u_test_ctrl.scan_select`` stuck at 0 at the scan-out mux of chain 1
       (``test_ctrl.sv``)
     - The RTL chain outputs are tie cells, so the mutant shows only when
       the functional ``add_data[1]`` is 1 in test mode. ``test_mode``
       changes only while ``rst_n`` is low, which clears the output
       register, and a marker in test mode (ACLK is ``clk`` there) fills the
       request FIFO and fires its assertion 9 cycles later, long before the
       first byte leaves, about 20 cycles after the marker.
     - a marker in test mode with ``add_data`` watched for 60 cycles: all
       zero, assertion at cycle 9. A shift through the pads shows only
       zeros in RTL.
   * - ``at_c3`` stuck at 0 in port 1, DS2 4 (``ds2_demux.sv``)
     - No C group is then ever seen split, so every candidate takes the fast
       confirmation. The twelve sign-off runs frame only true F, whose C
       groups are unanimous, so they cannot tell. Payload that copies F
       does: bench run ds2_mimic fails on it.
     - sign-off fault m12_c_check_off (the same change in every
       demultiplexer), bench run ds2_mimic in CI
   * - ``searching`` inverted in ``m_late`` of port 1, DS2 1
       (``ds2_demux.sv``)
     - The candidate is then not dropped after six M bits without 0 1 1. It
       is held until an F error, or a split C group when the ring takes the
       next candidate. On every stream the bench makes, a true F shows
       0 1 1 within six M bits and an F-copying position splits its C
       groups, so only the time to frame could differ, and ds2_mimic (5
       rounds) and ds2_random (3 rounds) passed with it in place. A true
       F whose M1 is spoiled over its first six M bits, with clean C bits,
       shows it as a frame found before the model's bit.
     - the framer unit bench on ``m_spoiled``: in frame 5,880 bits before
       the model in all four hunts. Sign-off fault m12_m_late_kept.
   * - ``half`` of port 0, DS2 2 never reset (``ds2_demux.sv``)
     - ``half`` is set when the ring hands a candidate to the check. Before
       that it steers only the F error history and the M history, which the
       take clears, the subframe count, which the M detection reloads, the C
       check, which the take restarts, and the C bits and stuffing flag,
       which are rewritten each subframe before the DS2 is in frame.
     - analysis
   * - ``u_bypass.apply`` stuck at 1 in the residue of the bypass copy
       (``smoother_update.sv``)
     - A bypassed word then carries a residue advanced by the fill error
       after a filter event. Bypasses are rare (4 in the workload run, 36 in
       resets, against 420 and 840 decisions), and the change moves the time
       of a justification, while the counters and the C bits on the bus
       still agree. Catching it needs a cycle-exact smoother model in the
       testbench.
     - the smoother unit bench fails on it with 6,314 wrong phase words
   * - ``u_march_ph.b_bist_ren`` stuck at 1 (``mbist_march.sv``)
     - The engine of the phase memory then also reads port B during its own
       port B writes (MATS++), and the SRAM model returns the written word.
       The engine compares only the reads it issues, and the smoother uses
       B_DOUT only in the cycle after a read of its own.
     - analysis against the kit's behavioural model
