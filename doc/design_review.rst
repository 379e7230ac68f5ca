==========================
Haramosh-VTM design review
==========================

Before design work started, the plan was read against the requirements by
reviewers who had no part in writing it and had only those two documents.
They worked concrete cases through it step by step: area and pad counts
against the floorplan, timing budgets across boundaries and corners, the
clock and reset plans, and the design's own hazards. They recomputed its
budgets and reported only faults they could show with a failing case. The
plan was then fixed. A second reading of the plan added the cases R2-1 to
R2-3. Working through every pair of requests that can meet in the frozen RTL
added C-1 to C-5. The RTL of release 1.0 stayed as it was, and the interface
describes what it does in each case. Synthesis warnings on the frozen RTL and
bench runs of the M12 framing on payload added R3-1 and R3-2. Release 1.1
fixes C-1 and R3-2 in the RTL. A reading of the plan of release 1.2 (power
and hold recovery) added DR-16 to DR-20. Reading the 1.2 RTL for release
1.3, a metal-only ECO, widened C-3 by the ``rst_n`` case C-6, and a reading
of the ECO's plan added DR-21 to DR-25. Release 1.3 fixes C-3 to C-6. A
reading of the plan of release 1.4, a full-layer revision with the 1.3 fixes
in the RTL and a new clk tree, added DR-26 to DR-29. A reading of the plan
of release 1.5, a full-layer revision that fixes C-2 and adds spare
registers, added DR-30 to DR-37, and the realignment unit bench of 1.5
found C-7. A reading of the plan of release 1.6, which recovers standard-cell
area and draws a smaller die by the 56% rule, added DR-38 to DR-43, and a
reading of the change list of that plan against the interface added DR-44
to DR-49. A reading of the plan of release 1.7, a bench revision of 1.6
that drives the smoother's loop in both directions, added DR-50 to DR-54.
A bench case of a DS3 loss in traffic found C-8 in release 1.7, which
release 1.8 fixes.

A bench run is a run of the top-level testbench, and a unit bench tests one
unit on its own. Sign-off figures come from run record r04 on the routed
chip, with the constraints of commit 1280b58 for slack and port budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 28 27

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Back-to-back events on one channel: ``u_ph`` B_DOUT arrives at 5.6 ns,
       and the new state also had to reach a scan flop in the same cycle,
       leaving 0.98 ns for about 2.0 ns of mux, 3:2 row and adder.
     - serious
     - The bypass register takes stage 2's operands and the update is
       redone from them in the next cycle. Event-only work moves to stage
       1, one carry-propagate add follows the mux, and useful skew on
       ``u_ph`` A_CLK is the fallback.
     - unit bench of the smoother (c c c c, c d c, c d e c and random
       channels at one event per cycle, against the model). Placed timing
       +0.21 ns (run r03); after the clock tree port A is clocked 0.33 ns
       late, and sign-off setup in func and mbist at slow_1p08V_125C is
       +0.103 ns on this path (run r04).
   * - DR-2
     - A ``spi_csn``-reset request toggle made a second access per frame or
       lost a write when ``spi_csn`` rose 2 ns after the last edge. An SCK
       reset synchroniser ate the first bits, and reads had no turnaround.
     - serious
     - ``spi_csn`` clears only the bit counter, shift and MISO registers.
       The toggle and held fields are on ``rst_n``, there is no SCK
       synchroniser, reads have an 8-SCK turnaround, and a cut frame issues
       nothing.
     - bench run spi: 20 MHz frames with ``spi_csn`` rising 2 ns and
       25 ns after the last edge, one access per frame on registers with
       side effects, first frame after ``rst_n``, cut frames.
   * - DR-3
     - MBIST started in traffic accessed ``u_ph`` in the cycle next to a
       BIST_EN edge about every second start, and left pointers and
       smoother state inconsistent with the cleared memories.
     - serious
     - MBIST first asserts all port resets, the bus reset and the holds,
       with functional MEN low two cycles before BIST_EN. It is
       destructive and ends through the normal reset sweeps.
     - assertions in the memory wrappers. Bench run mbist: a start in
       traffic and one as the first run releases its resets, all eight
       pass in 4,102 cycles, traffic correct afterwards.
   * - DR-4
     - A port soft reset stalled the in-order mapper on its first fetch
       from that port, so the other STS-1s lost bytes after about 5 ACLK
       cycles.
     - serious
     - Fetch paths sit on the bus reset. A port in reset or sweep answers
       at the normal latency with AIS, nominal justification and nothing
       counted.
     - bench run resets: port 0 reset six times at points spread over a
       DS1 word period, STS-1s 2 and 3 bit-exact, port 0 carries AIS and
       then data again.
   * - DR-5
     - A decision landing between the builds of the C1 copies sent old,
       old, new and filled S1 by the new one, slipping a DS1 bit.
     - serious
     - The mapper requests the decision at V5 and latches it for all C
       copies and S bits of the superframe. Decisions have priority, and
       an assertion checks the answer precedes the first C byte.
     - assertion in the mapper. Bench runs workload and resets: the
       decoder of all 84 VTs checks that the C copies agree and the DS1
       bits match, with all word completions aligned in resets.
   * - DR-6
     - The die left no room for bond pads and seal ring, so it grew 32% or
       squeezed the core to 87% utilisation.
     - serious
     - Die = core + 740 um. With the core sized from the measured area
       (1,792.80 x 1,500.66 um) the die is 2,532.96 x 2,241.54 um.
     - CI floorplan check (die = core + 740 um, run record r03). Sign-off
       DRC of the merged GDS with seal ring and fill, clean (run r07).
   * - DR-7
     - An 80 um pair channel with 20 um halos had 10 rows (17,400 um²) for
       about 20,000 um² of registers, engines and delay cells.
     - serious
     - 100 um channel, 10 um pin-edge halos, 21 rows. Only pin registers,
       capture banks and delay cells inside, engines at the mouths.
     - CI floorplan check: channel width and density (70% at most, 30%
       measured, run r03). Global route without overflow (run r04).
   * - DR-8
     - The cell limit of 62,000 lets synthesis reach far past the planned
       31,000 before the size check fails.
     - serious
     - None. The limit is a ceiling at twice the plan, because synthesis
       settings alone move the count by half. Logic cells are reported
       against 31,000 and ES_DEPTH is set from the first synthesis.
     - logic cell count in each run record against 31,000: 43,673 at
       the first synthesis with ES_DEPTH 12 (run record r01), 41% over the
       plan and under the limit.
   * - DR-9
     - LOS looked bound to RCLK by the port budget, which no constraint can
       meet for a synchroniser into clk.
     - moderate
     - None for the limits. LOS is asynchronous, synchronised into clk
       and bounded by a maximum delay. The 10 ns budget binds
       ``ds3_rdataN``.
     - sign-off sdc, constrained and crossings checks in func and mbist.
       Bench run los with RCLK stopped while LOS is high.
   * - DR-10
     - mbist mode had only clk, but SPI is needed there and the limits time
       all six clocks and the ports in that mode.
     - moderate
     - mbist mode is clocked like func with the engines running.
     - sign-off slack of mode mbist at the slow and fast corners (run
       r04).
   * - DR-11
     - After a port reset the clear sweep wrote ``u_ph`` port A beside
       stage 2, losing an update or a clear.
     - moderate
     - Clears are events through the arbiter, and only stage 2 writes
       ``u_ph``.
     - unit bench of the smoother (every port A write and all 84 final
       phase words checked against the model). Bench run resets: port
       reset released during traffic of the other ports.
   * - DR-12
     - Back-to-back events on one channel read and wrote the same ``u_ph``
       word at one edge, which the macro does not handle.
     - moderate
     - B_MEN is low for a read whose word is written at that edge, and the
       bypass supplies the data.
     - assertions in ``sram_ph`` and ``smoother``, exercised by the unit
       bench of the smoother and by every bench run.
   * - DR-13
     - ``u_ph`` (703 um) did not fit the 720 um east band with its halos and
       pushed the southern bus output flops 140 to 230 um from their pads.
     - moderate
     - ``u_ph`` clear of the column's halo with the east supply pads at the
       south end beside it. In the core sized from the measured area it
       lies at x 867 to 1,570 um.
     - CI floorplan check: macro spacing, core edge clearance, bus output
       flops within 100 um of their pads.
   * - DR-14
     - Port B of each two-port memory was read only once, with the last
       background, so port B address and read faults passed MBIST.
     - moderate
     - Each port both writes and reads in one of two passes. The overlapped
       passes first chosen were replaced after R2-1.
     - march unit bench with stuck port A and port B address bits and read
       bits on faulty memory models.
   * - DR-15
     - The store capture budget used a 0.15 ns setup, while a scan flop
       needs 0.34 ns.
     - moderate
     - Budget corrected to 1.2 ns, capture registers at the pins.
     - the SRAM path check finds no logic in front of the capture
       registers, placed at most 25 um from their pins (run r03), and
       sign-off slack in func and mbist is met (run r04).
   * - R2-1
     - Overlapped March C- passes miss coupling faults between
       neighbouring addresses in the two-port memories, because each read
       overlaps the previous address's write.
     - moderate
     - No overlap: March C- (10N) writing through A and reading through B,
       then MATS++ (6N) the other way, 4,102 cycles measured on the
       behavioural SRAM models.
     - march unit bench with a coupling-fault model.
   * - R2-2
     - The output of a channel with no incoming DS1 data was undefined
       after resets and LOS, and reading that started near empty took at
       least 72 ms (144 bits at one justification per superframe) to reach
       the centre.
     - serious
     - Refill to half with AIS and nominal justification, then start
       reading with the smoother initialised to the fill.
     - bench runs resets and los: AIS with nominal C bits while a channel
       refills, data and counts after it.
   * - R2-3
     - Scan capture between clock domains was untimed, because the shift
       constraints fixed ``scan_en`` to 1.
     - serious
     - The shift constraints leave ``scan_en`` free, so capture paths
       between all domains are timed on the muxed 25 MHz clk and their hold
       is repaired.
     - sign-off slack of mode shift at both corners on the routed chip,
       with hold repaired (run r04).
   * - C-1
     - A store of port 1 or 2 left unread for 130 us after its first
       overflow in a bus reset took 200 more bits and counted no slip. After
       an overflow the read position lies on a word boundary, where a full
       store of 192 bits has the pointers of an empty one.
     - moderate
     - Fixed in release 1.1. Each channel keeps its fill, 0 to 192 bits,
       instead of a read pointer, so full and empty differ at every read
       position and every overflow and underflow counts one slip. A channel
       left unread now overflows every 12 words (124 us). Failing checks on
       the 1.0 RTL are in run record r15.
     - bench run collide: a slip in every channel of ports 1 and 2 in the
       last 130 us of a 260 us bus reset, ``irq_n`` again 12 words after the
       first overflow. Store unit bench: three channels filled to full and
       drained to empty from each of the 12 word boundaries. Sign-off
       faults store_full_reads_empty and store_overflow_no_slip.
   * - C-2
     - A marker that realigned the bus at slot 32 of a phase 0 frame skipped
       the V5 bytes of that superframe. 17 to 19 channels repeated the
       justification of the superframe before, which COUNT did not count
       and the smoother did not see.
     - moderate
     - Fixed in release 1.5. Every request of a phase 0 frame before slot
       99 clears the mapper's justification latch to nominal, so a channel
       without a decision in a cut superframe sends nominal C and S bits. A
       metal-only fix could not do this (run r23), but the full-layer
       revision needs no new register.
     - realign unit bench: a marker at 13 slots in each frame phase and the
       cases of DR-30; on 1.4 every phase 0 cut at slots 1 to 178 repeats
       (84 to 1 channels). Bench runs workload (55 channels justified
       before the cut, none repeats) and three realign runs, seeds 1 to 3.
       Sign-off fault c2_repeat (run r32).
   * - C-7
     - A second realigning marker within about ten ACLK edges of the first
       (E+1 to E+4 in the unit bench) flipped the one-bit add bus epoch
       back. Bytes of the first alignment still in flight looked current,
       waited at the head of the byte FIFO and filled it (``add_if: byte
       FIFO full``), in release 1.4 too.
     - serious
     - Fixed in release 1.5. The epoch counts to 16, more than the markers
       that can come while a byte is in flight.
     - realign unit bench: second marker at E+1 to E+7 and markers at E+3
       and E+6. Bench runs realign_twice at E+3, E+3 and E+6, and E+7 (run
       r32).
   * - C-8
     - After a DS3 loss of signal or frame, the DS2 demultiplexers of the
       port, frozen while the DS3 hunted, went on in frame at a position
       shifted by the bits of the hunt, and passed bits of other DS1s and
       overhead bits to their DS1s until their own checks dropped them 53
       to 181 us later. After the refill the stores sent those bits on the
       bus as data, and some channels counted a second slip.
     - serious
     - Fixed in release 1.8. The DS3's out-of-frame flag reaches its seven
       demultiplexers, which clear the registers that decide the frame
       while it is high and hunt afresh when the DS3 is back (RTL in runs
       r43 and r44, the released layout in runs r45 to r47).
     - bench run los, test ds3_loss: LOS of 150 us with RCLK running and a
       frame loss from F-bit errors, every DS1 bit of both ports. Hold unit
       bench against a twin held in reset. Sign-off fault
       ds2_kept_over_ds3_loss. Failing on 1.7 in run r44.
   * - C-3
     - With LOS 0 high, a port reset or an MBIST run made STATUS los read 0,
       and its release set ALARM bit 0 again without a new LOS edge. The LOS
       synchroniser is reset with the port.
     - minor
     - Fixed in release 1.3. The LOS synchroniser is cleared by no reset
       and follows the pin through every reset. Its clear pins are held
       high by a spare inverter for each port (run r24).
     - bench runs collide and mbist: LOS held high across a port reset,
       three MBIST runs and ``rst_n``, LOS edges inside a port reset and
       around its release. LOS unit bench: every reset, an edge in each
       cycle around each release, overlaps, three start states. Sign-off
       fault c3_los_sync_port_reset. Failing on 1.2 in run r23.
   * - C-4
     - A bus reset issued 29 ns after an ACLK edge cleared the bus outputs
       18.1 ns after the next edge and cut that byte short, because the
       output registers take the reset asynchronously.
     - minor
     - Fixed in release 1.3. The output registers are cleared by the core
       reset, which a bus reset does not assert, so their inputs go idle
       through ``out_running`` and each output changes only at an ACLK
       edge. The core reset reaches them through spare buffers and crosses
       into ACLK without a synchroniser, because their inputs already equal
       the cleared values when it is released (run r24).
     - bench runs collide and mbist: a bus reset and an MBIST start 29 ns
       after an ACLK edge in traffic. Add bus reset unit bench: bus and
       MBIST resets at 21 phases of ACLK and at 36 ``clk`` cycles, with
       ``rst_n``, overlaps and three start states. Sign-off fault
       c4_outputs_bus_reset. Failing on 1.2 in run r23.
   * - C-5
     - Counts queued before a bank swap are written into the newly frozen
       bank up to 20 cycles after it, so a COUNT read issued just after the
       rising edge of ``cnt_strobe`` can return a word that grows later.
       Found in the RTL. No bench run produces it, because the queued
       counts cannot be timed from the pins.
     - minor
     - Fixed in release 1.3. A swap waits until the count queue and the
       slip register are empty and the engine is idle, and every count goes
       to the active bank, so no count reaches a frozen bank. Two spare
       gates and one rewired net (run r24).
     - counter unit bench: 76 strobe phases around queued counts and a
       full V5 row with a slip pending on every channel, a read in every
       free cycle. Sign-off fault c5_swap_unguarded. Failing on 1.2 in run
       r23. Bench run collide checks the swap itself.
   * - C-6
     - With ``ds3_losN`` high through ``rst_n``, ``los_last`` (reset to 1)
       takes 0 at the first ``clk`` edge after the release, the LOS
       synchroniser rises at the second, and ALARM bit n is set at the
       third. The interface says that a status already high when ``rst_n``
       is released sets no bit. No bench run held LOS high across
       ``rst_n``.
     - minor
     - Fixed in release 1.3 with C-3. The synchroniser is not cleared by
       ``rst_n`` either, so it already reads the pin at the release.
     - bench run collide (LOS 1 high across ``rst_n``) and the LOS unit
       bench. Failing on 1.2 in run r23.
   * - R3-1
     - Synthesis warns that six reads in the mapper can pass the
       end of their array: the column table at ``column``, ``b3_value`` and
       ``b3_acc`` at the STS-1 number, ``just_latched`` and ``bip_acc`` at
       the channel, ``fetch_bits`` at the store. Such a read is X in
       simulation and any value in the netlist. No input reaches one while
       its value is used, because the slot is below 2,430 and the column
       table gives STS-1 numbers 0 to 2, channels 0 to 83 and stores 0 to 5.
     - minor
     - None in the RTL. A bound checker asserts each index in range in the
       cycle its value is loaded for use. The sign-off bench may not bind
       into the design, so the checker runs in the four-state bench runs.
     - every bench run in the four-state simulator (CI), and the unit bench
       of the mapper alone over four frames, with each index forced past
       its end once as the bad case.
   * - R3-2
     - A DS2 demultiplexer goes in frame on payload that passes eight F
       candidates and reads 0 1 1 at its M positions, and passes that
       payload to the DS1 stores, which send it as traffic and not as AIS.
       Hunts that start one bit after an F bit, random payload: 27 of 420
       went through a false frame, held 75 us on average and 202 us at
       most, and all 27 put data that is not in the source on the bus. The
       true frame came 2.69 ms after the start of the stream at most
       (four-state run ds2_random, 20 rounds). Payload with one DS1 bit in
       36 copying F: all 63 hunts went through false frames (945 in all,
       670 us at most). The 60 that found the true frame took 13.6 ms on
       average and 19.4 ms at most, and 3 had not found it after 20 ms
       (four-state run ds2_mimic, 3 rounds, 20 ms watch).
     - serious
     - Fixed in release 1.1. The F ring keeps its own position and sweeps on
       while one taken candidate is checked on its F, M and C bits, and only
       that check puts the DS2 in frame. A candidate goes in frame at the
       first confirmed M-frame when the C bits of every subframe since the
       take were equal, and at the fifth otherwise. A candidate on payload
       that copies F goes in frame with probability 2.0·10⁻⁵ (derived in the
       interface specification, M12 framing). Failing runs on the 1.0 RTL
       are in run record r15. On the 1.1 RTL at 20 rounds: ds2_mimic had no
       false frame in 420 hunts and no payload on the bus, true frame 1.87 ms
       on average and 2.29 ms at most. ds2_random had none either, with
       1.66 ms and 2.04 ms. A line with C-bit errors in every subframe
       frames by the slow rule, which the model puts at 4.85 ms at most in
       1,000 hunts, beyond the 3 ms of a clean stream.
     - bench runs ds2_random and ds2_mimic, four-state, both in CI by name
       (too long for the sign-off bench time). Sign-off faults
       m12_c_check_off, m12_single_confirmation, m12_payload_while_tracking
       and m12_ring_skips_offset. Model tests of the rule
       (model/tests/test_m12_framer.py).
   * - DR-16
     - The release run's record check compares its figures with
       runs/signoff.csv. Recorded only after the release run, the release
       commit would still hold the figures of 1.1 (50.12 mW, +0.267 ns),
       and a power drop of 10% fails the record bar of 2%.
     - serious
     - The figures are recorded by ``make signoff SIGNOFF_ARGS=--record`` on
       the final 1.2 layout and committed before the release commit.
     - run r21 records the figures, and the release run r22 passes the
       record check on a final DEF with the same SHA-256.
   * - DR-17
     - A target of the 1.2 power recovery (clock power, hold buffers, skew)
       listed in signoff/pending would stop a release run, where nothing may
       be open, although every target of the specification passes.
     - serious
     - A missed target of the power recovery stays in the README's targets
       table and the run record with its best figure and what limits it.
       Only a target of the specification, or a fault of the sign-off
       command, goes into signoff/pending.
     - release run r22 under the release bars, and the README's targets
       table.
   * - DR-18
     - The mutant bar has no margin (26 of 30 with 26 needed). Gating a group
       whose registers drop their own enable makes the gate's enable a
       functional mutant site, and the locked bench cannot take a new run.
     - serious
     - The sign-off mutants ran on the gated RTL before layout. Per-entry
       gates on the queues left two new survivors (25 of 30), so each queue
       and the byte FIFO got one gate opened by its push, and the entries
       keep their own write select. The draw then gave 27 of 30.
     - ``signoff run --only mutants`` on the gated RTL (doc/plan.rst,
       Clocks), then runs r21 and r22.
   * - DR-19
     - The SRAM views time DOUT from the functional clock pin alone, also in
       MBIST, where the march engine reads through the BIST port. A
       functional clock tapped early for hold would make the MBIST read
       timing optimistic by 0.45 to 0.7 ns at the slow corner.
     - serious
     - Each SRAM port's functional and BIST clock pins hang on one tap of
       the clock trunk. Only port A of the phase memory has its functional
       pin behind a delay, so it lags its BIST pin and never leads it.
     - the clock tree report gives the difference of the two pins of each
       port at both corners (run r21: 0 ps at every port but port A of the
       phase memory, whose functional pin lags by 315 ps slow and 131 ps
       fast), and sign-off's mbist setup at the slow corner passes.
   * - DR-20
     - The framer model's 4.85 ms under C-bit errors is the largest of
       1,000 sampled hunts, not a bound. A fixed limit either fails about
       once in ten CI runs or proves nothing, and cannot catch a mutant that
       frames too early.
     - serious
     - The framer unit bench runs the model on the same streams and
       requires each change of ``oof`` on the model's bit, with no
       tolerance, since both change on the edge that takes the same bit. A
       frame found before the model's on the stream with spoiled M bits is
       its bad case.
     - framer unit bench in CI (tests/unit/run.sh): four streams, every
       hunt at the model's bit, the mutant of the six-M-bit limit fails on
       the spoiled stream 5,880 bits early. Sign-off fault
       m12_m_late_kept.
   * - DR-21
     - An incremental route of the changed nets on the routed 1.2 database
       also moves neighbouring nets and the clock trunks, whatever their
       wire type. Wires then change on Metal4 and Metal5, the frozen layers
       and the GDS comparison fail, and clock arrivals move on paths that no
       changed net touches, where hold has only +0.098 ns and the ECO may
       add no buffer.
     - serious
     - Every net that the change list does not name is held as fixed
       wiring while the changed nets are routed in a scratch session, and
       only their new wiring is spliced into the 1.2 DEF. A changed net
       keeps its 1.2 wiring less the branches to pins it lost, so no shape
       on Metal4 and above changes.
     - sign-off's frozen check with Metal4 and above listed and a goal on
       nets_rerouted, the GDS comparison by layer, and the slack of paths
       that no changed net touches against 1.2 (run r24).
   * - DR-22
     - A plan that edits rtl/ and the bench in place, and rebuilds 1.2
       from its commit elsewhere, leaves this checkout unable to build the
       database that the ECO starts from, and a clone without history
       unable to build 1.3.
     - serious
     - rtl/, tb/ and the flow stay at 1.2. make checks the SHA-256 of the
       final 1.2 DEF before the ECO starts. The 1.3 changes are patches in
       eco/ applied to a copy, and 1.3 has its own sign-off configuration
       with the same limits, a frozen table and its own goals.
     - ``make signoff`` from an empty clone runs both configurations (run
       r25).
   * - DR-23
     - The C-3 fix as first planned rewired only the port reset. The LOS
       synchroniser also clears on ``rst_n``, so case C-6 still failed on
       1.3.
     - serious
     - The synchroniser is cleared by no reset and tracks LOS through
       every one. The interface and this table carry the ``rst_n`` case.
     - LOS high across a port reset, an MBIST run and ``rst_n``, failing on
       1.2 and passing on 1.3 (runs r23, r24), and sign-off fault
       c3_los_sync_port_reset.
   * - DR-24
     - The kit's maximal DRC deck was planned on the 1.3 GDS only, with
       every marker on a changed layer to be fixed. The 951 Pad.fR markers
       of 1.2 lie in the pad ring, inside kit cells and frozen pins that no
       metal-only change can mend, and the deck had not ended in 1.5 hours.
     - serious
     - The deck runs first on the rebuilt 1.2 GDS, then on the 1.3 GDS.
       The two marker sets are compared, markers on shapes that the GDS
       comparison shows as changed are fixed, and the inherited ones are
       listed by layer.
     - two extra DRC runs with their own configuration and folder, with
       their times and marker lists (run r24).
   * - DR-25
     - Sixteen bus resets and sixteen MBIST starts in mid-traffic at the top
       level cost about 630,000 ``clk`` cycles, close to the workload run,
       on a bench that already takes 135 s for twelve runs in sign-off and
       is repeated by gate simulation and every mutant.
     - serious
     - The phase sweeps go into a unit bench of the add bus interface with
       its reset block. One phase of each stays at the top level, and CI
       keeps its aim of 20 minutes.
     - add bus reset unit bench in CI, with the 1.2 RTL as its failing
       case (run r23). Bench time in run r24 and CI time in the README.
   * - DR-26
     - The plan rewrote the 1.3 RTL and moved the bus output clear to a new
       ACLK synchroniser in one step, then proved 1.4 equal to 1.3. The
       equivalence checker pairs registers by name and passes only on exit 0.
       After renamed registers it found no relation (the 1.1 proof), and
       after the last move of that clear it gave no answer at
       ``add_data[0..7]`` (r24). A run unit by unit does not help, since the
       change sits inside add_if.
     - serious
     - The rewrite keeps every 1.3 register name and untouched expression
       and the 1.3 clear, and is proved on its own. The synchroniser lands
       in a commit of its own, whose run against the rewrite may name only
       the four output registers.
     - ``make equivalence-release`` at commit 94958a5: exit 0 against the
       1.3 RTL, and exit 1 on a copy with one gate changed. ``make
       equivalence-rewrite`` on the synchroniser commit: the two
       synchroniser flops are the only registers without a partner, and the
       11 points that rest on them are the clear pins of ``add_data``,
       ``add_par``, ``add_pl`` and ``add_v1`` (run r26).
   * - DR-27
     - The plan routed the trunk first and held it while the rest routed.
       The router moves clock trunks whatever their wire type, and repair
       has stopped on clock nets with a non-default rule. A rerouted trunk
       brings back the cause found in r21, roots shifting 0.07 to 0.15 ns
       between the balanced and the final wiring, so the 150 ps group aim
       and the rule on every trunk wire fail.
     - serious
     - The trunk is held as special wiring in every route after its own
       and given back its own wiring for the placement checks and the DEF,
       as 1.3 held its untouched nets. The rule is taken off during the tree
       stage's repair; the later repairs ran with it and did not stop.
     - run r28, on the flow's final extraction: the final stage found the
       25 trunk nets' 1,443 shapes equal to the routed trunk that the
       balance used, and all 25 carry the rule. Every root arrives 0.078 ns
       later than balanced at the slow corner (0.025 ns fast) and within
       24 ps (12 ps) of that common shift, so the 20 ps aim holds about the
       shift at the fast corner and is missed by 4 ps at the slow one.
       Largest group skew 0.151 ns at the slow corner (march engines, aim
       0.150), every other gate group within 0.136 ns. Run r30, on
       sign-off's own extraction of the released layout (``make
       clock-tree-report-signoff``): every root arrives 0.028 ns later than
       balanced at the slow corner (0.030 ns fast) and within 25.5 ps
       (13.0 ps) of that shift, so the 20 ps aim holds at the fast corner
       and is missed by 5.5 ps at the slow one; march engines 0.154 ns.
   * - DR-28
     - The plan asked for at most 40 hold buffers. Release 1.3 has 30 at
       SRAMs, 10 on scan links and 70 on shift captures, of which only 37
       lie between the late muxed domains, so at least 73 remain. An earlier
       clk tree also shrinks the SRAM taps' lead over the registers that
       launch into them, which is what holds the SRAM inputs (worst hold
       +0.098 ns at ``u_ph`` B_BIST_DIN[21], fast corner).
     - serious
     - Targets by class: none between muxed domains, every other class at
       most its 1.3 count, at most 1,671 um2. Each SRAM tap keeps at least
       its 1.3 lead at the fast corner.
     - run r28, ``make hold-report`` and ``make clock-tree-report`` on the
       rebuilt 1.3 layout and on 1.4: 1.3 has 30, 10, 37 and 33 hold buffers
       in the SRAM, scan link, between-domain and other shift capture
       classes (1,671.1 um2), 1.4 has 35, 15, 75 and 39 (1,838.0 um2), so
       the targets are missed. Twelve of fifteen SRAM ports keep their 1.3
       lead at the fast corner; es2 and es3 fall short by 3 to 68 ps. Hold
       in sign-off (r29): +0.085 ns in func and mbist and +0.079 ns in
       shift at the fast corner. Run r31 measured the finding's second
       case: inverter trees that brought the registers earlier took 0.04 to
       0.11 ns of lead from every SRAM port, and the SRAM inputs then took
       154 and 202 hold buffers against 35.
   * - DR-29
     - The plan gave 45 (r09) as the count of reset nets at risk after
       detailed routing and aimed at none. r09 stopped after global routing
       (r08 had 5 after detailed routing), and after detailed routing the
       repair runs with its design step skipped, so an empty list there may
       only mean that the listing round never ran.
     - serious
     - 1.3 is measured first by one script at detailed placement, clock
       tree, global and detailed route. After detailed routing the reset
       nets are judged on extracted wires. The routed 1.3 layout must show a
       count above zero.
     - one table from the same script (``make reset-report``) for 1.3 and
       1.4 at the four stages and final, count and worst figure: 14 nets
       at risk on the routed 1.3 layout, 1 on 1.4 with the spacing rule
       (run r27).
   * - DR-30
     - Every sampled marker while the bus runs advances the frame phase,
       markers in the idle edges E+1 to E+7 included. A realign at slot 32
       of a phase 0 frame followed by markers at E+3 and E+6 reaches phase 3
       before any V5 slot, and a fix that keeps one cut slot is overwritten
       by the second marker.
     - serious
     - The fix keeps no cut slot. Every request of a phase 0 frame before
       slot 99 sets all channels to nominal, whatever came before. The
       specification gives the outcome of two and three markers, a second
       realignment in the next frame, bus resets at E+1 to E+8 and a
       realignment while a channel refills.
     - realign unit bench and model tests for each of those cases, failing
       on 1.4 where it repeats and passing on 1.5. Bench runs realign_twice
       with the second marker at E+3, at E+3 and E+6, and at E+7. Fault
       c2_repeat. The E+3 cases also found C-7 (run r32).
   * - DR-31
     - A spare flop whose clear is tied low is held in reset, shifts a
       constant 0 and breaks its chain; tied high it has no reset.
     - serious
     - The spare registers are RTL registers on the core reset
       (``core_rst_n``), so the reset fanout trees take them. Their data
       input goes to the cluster's tie. The scan stage stops if a spare
       register's reset is on a tie.
     - scan shift simulation through all eight chains of the placed (CI)
       and routed netlists; reset unknowns simulation; ``make
       reset-report`` (runs r33, r35).
   * - DR-32
     - The ECO rewire step counts a spare as free only while no output has
       a net, so a spare flop on a chain is never free, and moving its Q
       leaves the next scan input undriven.
     - serious
     - The rewire step takes a spare register while its data input is on
       its tie, keeps its output on the chain net, joins the change's loads
       to it within the load limit and lists the free registers first.
     - trial change on the 1.5 database (run r34).
   * - DR-33
     - Spare flops set down by the flow reach the placed netlist with no
       partner in the synthesis netlist, so the register-paired
       equivalence ends undecided and CI fails.
     - serious
     - The spare registers are in the RTL (``u_core.u_spares``) and kept
       through synthesis, so every equivalence pairs them by name. No
       allowance is needed.
     - ``make equivalence`` at exit 0 on the placed netlist in CI, all
       11,680 registers paired; sign-off equiv, rtl and structure (runs
       r33, r35).
   * - DR-34
     - Seventy ungated spare flops add about 0.34 mW of clock pin power
       before their leaves, so a fixed power cap can be missed by a correct
       design.
     - moderate
     - doc/plan.rst (Clock power of the spare registers) derives the cost
       from the power breakdown of 1.4: 0.48 mW of workload power for the
       spare registers and 0.20 mW for the wider epoch of C-7, targets
       11.20 and 27.40 mW.
     - sign-off power on the workload (run r33): 11.49 and 27.74 mW, so the
       workload target is missed by 0.34 mW. The spare registers took
       0.53 mW as derived, add_if 0.46 mW.
   * - DR-35
     - Spare cells are dont_touch, while the stitch, leaf, clock tree and
       fanout steps move a flop's scan, clock and reset pins.
     - moderate
     - Those steps lift the mark only while they move a spare register's
       pin and set it back.
     - CI flow run and the routed layout: all 70 spare registers on the
       chains in both chain reports, dont_touch and FIRM in the final
       database (run r33).
   * - DR-36
     - The new state has no partner in 1.4, so a whole-chip equivalence
       against 787a550 ends undecided and names no output.
     - moderate
     - Every unit that the fixes leave alone is proved against 787a550
       with registers paired; vt_mapper and add_if are boxes and are judged
       by the benches. The fixes add no register besides the wider epoch of
       C-7.
     - ``make unit-equivalence``: 27 proofs at exit 0 and the bad case at
       exit 1 (run r32).
   * - DR-37
     - 1.4 repeats a justification only where a phase 0 realign comes
       before a channel's V5 request, so "each check fails on 1.4" cannot
       hold.
     - moderate
     - Failure on 1.4 is required only where 1.4 repeats, every other case
       passes on both, and the run record tabulates the outcome by slot
       class and frame phase.
     - the table of run r32: on 1.4 the phase 0 cuts at slots 1 to 178
       fail and every other single cut passes; on 1.5 all pass.

   * - DR-38
     - The RTL holds 70 spare registers and the spare step stops when its
       grid points and that count differ. A core narrow enough for the die
       target (at most about 1,692 um wide at 397 rows) loses the grid
       column at x 1,710 and its 8 clusters, so the first scan stage on the
       new outline stops with 62 clusters for 70 registers. The count also
       feeds the scan netlist area that sizes the core (214 um² a cluster).
     - serious
     - Before the freeze the candidate outline is drawn from the candidate
       netlist, its grid points are counted by the spare step's rule, the
       count is set in the RTL and the core is sized again, once more if
       the count moves. The freeze names the count and the outline.
     - CI flow at the freeze e155331: 62 clusters for 62 spare registers,
       every one in the chain report, start utilisation 56.20% (runs r37,
       r38).
   * - DR-39
     - Port duty measured on the workload admits the phase memory (about
       0.18 events a cycle), but the smoother takes one event every core
       cycle, and in a burst of 84 channels both ports are busy for about
       100 cycles while the mapper has no back-pressure. A multiplexer on
       A_DIN lies inside the one-cycle loop (about 0.25 ns with derate) and
       takes its +0.51 ns below the +0.30 ns target. The counters' bank swap
       comes within 676 cycles of its 700-cycle bound, so one more access
       per update breaks it.
     - serious
     - The area record gives each port's busy cycles at the worst case
       beside the workload's. State moves only onto cycles that are free at
       the worst case, within the new user's own latency. No state of 1.6
       moves into an SRAM.
     - the area record of 1.5 (run r36); the phase memory loop's slack in
       the final timing report (run r38).
   * - DR-40
     - The sign-off lock compares files, while the bench's runs, seeds and
       flags (the random start of reset_min among them) sit in the design
       description, which an RTL file change must edit. Dropping a run or
       that flag passes lock, design and bench.
     - serious
     - The floorplan check holds the design description, less its RTL file
       list, equal to b2455c7's. From release 1.7 on it holds each of
       release 1.6's twelve runs with its test names, seeds and flags, and
       allows test names added after the held ones.
     - ``make check-floorplan-case``: a copy without one run and a copy
       without the random start of reset_min both fail; every CI flow run
       holds the description (run r37). In 1.7 copies that drop a run, add
       a thirteenth, drop or move a test name, drop or add a flag or change
       a seed each fail, and a copy with a test name added passes (run r40).
   * - DR-41
     - The 1.5 scan netlist is 1,045,563 um² at 57.1%. 10% less at 56.0%
       gives a core of 2,556,937 um² (1,703.9 um wide) and a die of about
       5,478,000 um², above a die target of 5,450,000 um², so a design that
       meets the area target and the 56% rule would be logged as missing
       the die.
     - serious
     - The die target is the rule's die for the 1.6 netlist and the drawn
       margins, derived in doc/plan.rst, at most 5,480,000 um².
     - the floorplan check's die, core and start utilisation lines and the
       arithmetic in doc/plan.rst (Area and outline): die 2,362.08 x
       2,226.42 um, 5,258,982 um² (run r37).
   * - DR-42
     - ``make unit-equivalence`` proved against 1.4, compared the core's
       text with the spare block stripped (which fails against b2455c7 with
       no change at all), held the add_if FIFO widths fixed and planted its
       bad case in a line of spi_slave that a change may remove.
     - moderate
     - The target proves against b2455c7, boxes the units of the change
       list, proves the core with them as boxes, takes the FIFO widths from
       the elaborated chip and changes one gate of a unit that the change
       leaves alone for its bad case. The fixed byte FIFO width was 29,
       while the design gives it 26.
     - ``make unit-equivalence``: 19 proofs at exit 0, the bad copy at exit
       1 (run r37). The core itself is in the change list, since its boxes
       find no partners in the release core.
   * - DR-43
     - In the frozen check an exception applies to every kept item, so
       listing the changed pins as exceptions while keeping pin order would
       excuse a swap of two bus data pads. The check also still built 1.4.
     - moderate
     - ``make frozen`` compares with b2455c7's final layout, keeps the pin
       order alone and lists no exception. The changed pins and outline go
       into the run record.
     - the frozen report with the pin order item passed and no exception
       (run r38), and the pad centres of 1.5 and 1.6 side by side in the
       integration notes (Bond wires).

   * - DR-44
     - With one march sequencer for the stores, one net reaches the BIST
       pins of several memories. A defect that holds one store's
       B_BIST_ADDR[0] low pulls the shared net down, every memory then reads
       word 0 at address 1 in March C-, and the MBIST result shows all
       memories failed where 1.5 flagged one.
     - moderate
     - Each memory keeps its own registers at its BIST pins, loaded from
       the shared sequencer, so no net reaches the BIST pins of two
       memories.
     - the SRAM path check on the placed (CI) and routed netlists, with a
       case of two stores on one register that fails; march unit bench cases
       with a fault in one memory, in all at once and in several (run r37).
   * - DR-45
     - A shared BIST net crosses about 314 um of SRAM and channel gap where
       no buffer can stand, and the plan gives no budget for it at 140 MHz.
     - moderate
     - The registers of DR-44 stand at each memory's pins, so the long
       path runs from the sequencer to them, register to register, and the
       compare of each memory is timed as in 1.5.
     - setup and hold in mbist at both corners (sign-off slack, run r38);
       4,102 cycles in the bench's mbist run (run r37).
   * - DR-46
     - The store now reads a finished word from the packer's word register
       when it takes it, so that read and the next bit of the same DS1 meet
       on one register, and the collision table has no row for it.
     - minor
     - The interface gets the row: the next bit comes at least 83 clk
       cycles after the word ends, and a queued word waits at most 53 clk
       cycles at the worst case of Bursts and queue depths, so the read
       always comes first. The bound rests on RCLK within 20 ppm and one
       DS3 bit of jitter allowed at the input FIFO.
     - the packer's assertion in every bench and unit bench run; packer
       unit bench with the store held back to the bound, and a case beyond
       the word's hold time that fires the assertion.
   * - DR-47
     - After the fill is narrowed to 8 bits, a read position formed as
       16 x wptr - fill modulo 192 does not fit 8 bits (wptr 11, fill 16
       gives 352).
     - minor
     - The read words are formed from the write pointer and the fill's
       word count in the pointer's width plus a borrow bit, as in 1.5, and
       an underflow is found as a count above the fill.
     - store unit bench cases at wptr 11 with fills of 16 and 192, and at
       wptr 3 with a fill of 192, fetched across the next word boundary; a
       copy whose read word loses its borrow fails them.
   * - DR-48
     - The plan's register counts were not recounted: the fetch pipeline
       change saves 4 of 8 bits a stage, and the global channel has 96
       constant bits over the six queues, not 72.
     - minor
     - The plan gives the registers and area of each change as measured
       on the synthesis netlist of its commit.
     - the table of the RTL run record.
   * - DR-49
     - Covering tests were named only for the packer change.
     - minor
     - Each change names its cases: a decision and a store event of the
       same channel in consecutive cycles, both orders; a fault in one
       memory under the shared sequencer; a fetch of each count 0, 1, 2
       and 8, answered exactly 5 cycles later; a slip from store 5 with its
       global channel.
     - smoother bench (63 pairs, the event before, with and after the
       decision), store bench built for stores 0, 3 and 5 (every fetch count
       and the slips of every store channel) and march bench, each with a bad
       copy that fails.
   * - DR-50
     - The plan set the mutant bar at 28 of 30. Of the four survivors at
       the 1.6 freeze, three (``avg_filtered[15]`` stuck at 0, bit 3 of the
       request FIFO's synchronised read pointer, ``scan_select``) are out of
       reach within the interface's rules, and the draw keeps
       ``avg_filtered[15]`` because the phase memory's free output could set
       bit 15. With the design and the draw unchanged a correct bench
       reaches at most 27.
     - serious
     - The bar is 27 of 30 and 17 of 20. The 27th is ``head_match[4]``
       inverted, caught by the loop check inside the twelve runs. The three
       others keep their written reasons (Mutants that no run can catch).
     - sign-off mutants in ``make signoff`` (runs r41 and r42), survivors
       with their causes in run r41; a second draw with seed 2 (run r40).
   * - DR-51
     - The plan named a realigning marker as a source of negative
       justifications. A marker only postpones reads, so it raises the mean
       fill by 0 to about 21 bits, raise_fill only raises it, and rate
       offsets at 100 ppm need about 58 superframes from ``SD_INIT``. Only a
       restart below the centre gives one, at least 7 superframes after a
       restart 20 bits below, at a row that the DS2 hunt spreads by about 20
       rows, on a payload that gate simulation reseeds.
     - serious
     - The loop test restarts one port after the others are lifted by two
       markers, takes each channel's restart slot from the bus, derives its
       due superframe from it, and takes its payload seed from ``+seed``.
       It runs inside the three seeded realign runs.
     - loop test of the seeded realign runs: the restarted port's named
       channels justify negatively in superframes 6 to 8, the raised ports'
       positively, COUNT equal to the bus and every DS1 locked; cycles of
       each run in run r40.
   * - DR-52
     - In the ECO branch the new loop runs would fail on the 1.6 RTL. If
       tb/ took the new bench, the main configuration would fail its bench
       on the frozen RTL, and if tb/ stayed at 1.6 the new fault entries
       would be judged by 1.6's bench, which passes the store 4 compare
       fault at the ports.
     - serious
     - The ECO branch would keep tb/, the design description and the main
       configuration at 1.6 and put the new bench on the ECO's own
       configuration. The checks found no fault in the 1.6 RTL, so that
       branch was not taken: tb/, the design description and the main
       configuration carry the new bench, and 1.7 is the 1.6 layout.
     - every bench run and fault entry on the 1.6 RTL (run r40); ``make
       signoff`` of 1.7 on the unchanged layout (run r41).
   * - DR-53
     - The plan said that clean clones of 1.0 to 1.5 fail the tightened
       die-area goal. The lock compares the limits file itself, and every
       release's file holds 5,677,800 um², so 1.0 to 1.6 all fail the lock
       from a clean clone, and the README's rebuild recipe ends in SIGNOFF
       FAIL.
     - moderate
     - The README and doc/releases.rst say that the lock passes from commit
       67f2328 on, that every earlier release fails it from a clean clone,
       and that 1.6's die meets the new goal in 1.7's run on the unchanged
       layout. The recipe says so.
     - ``signoff lock`` on 67f2328 (LOCK PASS) and on a clean clone of
       9236315 (LOCK FAIL on the limits file); die-area goal in run r41.
   * - DR-54
     - A planted fault of the bypass judged by the simulator's bench run
       fails on the assertions ``bypass_same_chan`` and ``no_conflict``
       whatever the port checks do, so the fault entry passes even with
       1.6's bench.
     - moderate
     - Each bypass fault patch also deletes those assertions (and the phase
       memory wrapper's own ``no_conflict``), and its expected text names the
       loop check's failure line for a channel of the store concerned.
     - fault entries ``smoother_bypass_match_store4`` and
       ``smoother_bypass_stale_word`` failing the seed 3 run with ``ERROR
       loop: store 4 channel`` and ``ERROR loop: store 5 channel`` (run r40).

Resets at the crossings
=======================

Both sides of every crossing are reset by one source, and each side is
released through its own synchroniser, so a reset of either side is a
placement of that source. The runs below place each reset at its minimum
length on every clk cycle of one transfer, from a random start
(``+verilator+rand+reset+2``). A soft reset is set and cleared by two frames
back to back, the shortest soft reset the SPI port can make (2.5 us between
the issuing edges). All checks are made at the pins. The runs resets and
reset_min still cover resets in traffic and at minimum length without this
placement.

.. list-table::
   :header-rows: 1
   :widths: 18 32 36 14

   * - crossing
     - reset and placement
     - checked
     - covered by
   * - DS3 input FIFOs, RCLKn to clk
     - port_reset[n], issued 0 to 14 clk cycles after a rising RCLK edge,
       five placements on each port
     - The reset takes the port out of frame (ALARM bits 5:3), and the port
       frames again on the bits after the reset, 93.6 us after the last
       release of each round.
     - bench run cross_ds3
   * - add bus request FIFO, ACLK to clk, and byte FIFO, clk to ACLK
     - ``rst_n``, falling 0 to 35 clk cycles after an ACLK edge. bus_reset
       alone and with all port resets, issued 0 to 35 clk cycles after an
       ACLK edge.
     - The outputs are idle from the reset on (from the first ACLK edge of
       a bus reset in release 1.3), and a marker sent during the reset is
       ignored (STATUS aligned stays 0, no marker error). The
       marker at the third ACLK edge after the reset ends aligns the bus,
       and bytes follow from the eighth edge.
     - bench run cross_bus
   * - SPI request toggle, SCK to clk
     - ``rst_n``, falling 0 to 17 clk cycles after the edge that issues a
       write. ``spi_csn``, rising 27 to 148 ns after that edge.
     - The write never takes effect after ``rst_n`` rises, and the first
       frame after it is taken. A write ended by ``spi_csn`` is taken.
     - bench run cross_spi
   * - SPI read data, clk to SCK
     - ``rst_n``, falling 0 to 17 and 56 to 62 clk cycles after the edge
       that issues a read, across the register read and the MISO load.
       ``spi_csn``, ending reads after 16 to 25 edges.
     - The data reads 0 when the load follows the fall and the register
       otherwise. MISO is 0 outside the data, and the next read and the
       first frame after ``rst_n`` are correct.
     - bench run cross_spi

In release 1.3 the core reset also crosses into ACLK at the bus output
registers, which it clears without a synchroniser. The add bus reset unit
bench places ``rst_n``, the bus reset and the MBIST reset at each of 36
``clk`` cycles after an ACLK edge, from zeros and two random starts, and
checks every output at every edge.

Frames sent while ``rst_n`` is low are ignored, and a read among them
returns 0 (cross_spi). The pins do not show bits that enter an input FIFO
around a port reset, because such bits only come ahead of the hunt. So
cross_ds3 shows that the bit stream is whole after each reset, but not
where it starts. The three runs pass in Verilator, from random starts with
seeds 1 to 6, and in the four-state simulator.
