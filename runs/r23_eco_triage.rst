r23: triage of the collision findings for the 1.3 ECO, and the failing checks
=============================================================================

Release 1.3 changes the metal layers of release 1.2 only. Release 1.2 carries
70 clusters of spare gates (2 inv_2, buf_2, 2 nand2_1, 2 nor2_1, and2_1,
or2_1, xor2_1, mux2_1, a21oi_1 and o21ai_1 each, inputs tied low, no flops).
A fix goes in when the spares within reach hold it with no new flop and no
new, moved or removed cell, and when its paths meet timing. The reach and
load figures come from ``make spare-reach`` (scripts/spare_reach.tcl) on the
final 1.2 database of this checkout, whose DEF has the release's SHA-256. The
slack estimates come from the router's timer on the 1.2 SPEF of each corner.

Triage
------

.. list-table::
   :header-rows: 1
   :widths: 8 26 16 20 16 14

   * - finding
     - RTL fix
     - cells, flops
     - registers and nets touched
     - spares within 300 um
     - verdict
   * - C-2
     - A marker that realigns the bus in a phase 0 frame before any V5
       request restarts phase 0 instead of advancing it. A fix for every
       slot must know which channels already have their decision: a flop
       each (84), or the cut slot (8 flops).
     - full fix: 8 to 84 flops. Partial fix: 12 to 16 gates, no flop
     - ``frame_count[3:0]`` and its increment, ``slot_count`` read, the
       realign condition in add_if
     - 7 clusters, every cell free, the nearest 150 um away
     - does not fit. The gate-only fix covers cuts at slots 0 to 94 and
       repeats J1, so it stays for a full-layer revision
   * - C-3
     - ``u_los_sync`` is cleared by no reset (``.rst_n (1'b1)``)
     - one inv_2 each port, input left tied low, no flop
     - RESET_B of ``u_los_sync.meta`` and ``.q`` of each port leave their
       port reset leaf
     - port 0: 4 clusters (nearest 39 um); port 1: 5 (119 um); port 2: 4
       (65 um)
     - fits. Constant net, no timed path
   * - C-4
     - the bus output registers are cleared by ``core_rst_n`` instead of
       ``aclk_rst_n``
     - two buf_2, inputs freed and tied to core reset nets, no flop
     - RESET_B of the 11 output registers (column at x 2,144 um, y 670 to
       1,861 um), the input of leaf ``aclk_rst_tree_1_0`` that drives three
       of them. Every core reset leaf within 300 um already has 8 loads,
       so the buffers take level-2 nets with room (6 loads)
     - 14 clusters, every cell free, nearest 77 um
     - fits. The new reset paths cross from clk to aclk under the 7.142 ns
       bound of the crossing constraints: about 3.0 ns against 7.142 ns
   * - C-5
     - a swap waits until the count queue and slip register are empty, and
       every count starts in the active bank
     - one nor2_1 and one and2_1, inputs freed, no flop
     - ``swap`` (its four loads), ``queue_count != 0``, ``slip_full``,
       ``start_bank`` (the input of its inverter moves to the inverted
       ``active_bank``)
     - 10 clusters, every cell free, nearest 102 um
     - fits. Swap path +2.20 ns and start_bank path +1.27 ns at the slow
       corner before the change
   * - C-6
     - as C-3, since the same synchroniser is also cleared by ``rst_n``
     - none beyond C-3
     - as C-3
     - as C-3
     - fits with C-3

C-2 is the only finding left open. C-5 moves the bank swap behind the queued
counts. From the design's rates (one V5 decision per ACLK slot in one row of
84, and at most one pending slip per channel, since a channel refills for
about 60 us after a slip) at most 168 updates of 4 cycles start after the
strobe, so the swap comes within 673 cycles of the strobe at the controller
and 676 cycles (4.83 us) of the pin. The counter unit bench reaches the
bound exactly. The interface now states that bound and asks for strobes at
least 5 us apart.

Failing checks first
--------------------

The checks of the fixed behaviour are test patches in eco/tests/. On the 1.2
RTL (``make eco-tests-old``, then the unit benches and the bench runs of
that copy) they fail:

::

    unit benches (the counter bench alone, then the reset benches without it)
        cnt_swap_tb FAILED with 242 errors, 58 of 76 cases
        queued, strobe at 0: COUNT[10] read 10 cycles after the swap is 0x00000001, 0x00000000 expected
        add_if_reset_tb FAILED with 219 errors   (from each of three start states)
        bus reset reaching the bus 0.00 to 1.50 ns after an ACLK edge: bus outputs changed to 0x00 par 1 pl 0 v1 0 0.91 ns after an ACLK edge
        edge 63: data 0x00 par 1 pl 0 v1 0, expected 0x03 1 1 1 (byte of slot 37 loaded before the reset)
        los_reset_tb FAILED with 236 errors   (from each of three start states)
        LOS held high across a port reset of 1000 ns: STATUS los 000 during the reset, pins 011
        LOS held high across a port reset of 1000 ns: ALARM bit 0 set after the release without a LOS rise since the last clear

    bench run collide: BENCH FAIL 11 errors
        ERROR LOS 1 high across rst_n: ALARM: register 0x003 reads 0x00000002, expected 0x00000000 under mask 0x00000002
        ERROR LOS 0 in the port reset: STATUS: register 0x002 reads 0x0ffffff8, expected 0x00000001 under mask 0x00000001
        ERROR LOS 1 rising and falling in a reset of port 1: ALARM: register 0x003 reads 0x00000001, expected 0x00000002 under mask 0x00000002
        ERROR LOS 0 high across three MBIST runs: ALARM: register 0x003 reads 0x00000801, expected 0x00000000 under mask 0x00000001
        ERROR bus reset: bus outputs changed 20.3 ns after an ACLK edge, 42.7 ns after the SCK edge

    bench run mbist: BENCH FAIL 1 errors
        ERROR MBIST start: bus outputs changed 16.3 ns after an ACLK edge, 38.8 ns after the SCK edge

    bench run resets: passes on 1.2 (its checks did not change)

The unit bench script stops at the first bench that fails, so the reset
benches were run once more without the counter bench's patch. The same
patches pass on the 1.3 copy (``make eco-unit``: 9 of 9; ``make eco-bench``:
12 of 12). In simulated time the collide run grows by 3.4% (1.879 to 1.942
ms) and mbist stays at 1.635 ms.

Lock check of the earlier releases
----------------------------------

The sign-off command's lock check now compares the limits alone. On clean
clones of the three release commits, each with the locked files beside it,
``signoff lock`` gave ``LOCK PASS`` (0 of 1 locked files missing or
changed) on 704f595 (1.0), 77636e0 (1.1) and c4ac77f (1.2). The note in the
1.2 README that a full ``make signoff`` of 1.0 fails the lock check no
longer holds.

Not run here
------------

The triage wire lengths are Manhattan estimates between cell centres, and
the C-2 partial fix was not written or simulated.
