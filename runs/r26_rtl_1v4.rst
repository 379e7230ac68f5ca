r26: the 1.3 fixes in the RTL, and the ACLK output reset
=========================================================

Release 1.3 carried its fixes as patches on the 1.2 RTL. We wrote them into
``rtl/`` (commit 94958a5) and took out the logic that 1.3 left without a
load: the bank bit of each count queue entry, ``slip_bank`` and the old
choice of bank at the start of a count, which now always takes
``active_bank``. Register names and the text of every expression that did
not need to change are those of 1.3. The top-level bench is that of 1.3,
which the lock now holds, and the unit benches, bad cases and faults of 1.3
run from ``tests/``.

Equivalence with release 1.3
----------------------------

``make equivalence-release`` synthesised the rewrite and ran the checker
against the RTL of 54a4b12 with its ``eco/rtl`` patches applied::

    Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free
    rtl: exit 0

The check took 46 s at 4 threads. ``make equivalence-release-case`` changed
one OR gate that reads ``queue_count`` into an AND gate, and the checker
ended in exit 1 after 182 s at ``u_core.u_cnt.u_mem.A_ADDR[6]``.

Registers are free in this mode, so a register without a partner shows as a
count. The reference of the 1.3 RTL holds 11,612 stores and the netlist
11,608. The four extra bits are bit 8 of ``u_cnt_ctrl.queue[0..3]``, the bank
bit that 1.3 wrote and never read. ``slip_bank`` has no register on either
side, because the reference drops a register that nothing reads.

The synthesis netlist of the rewrite is equal byte for byte to a synthesis
of the 1.3 RTL with its constraints (42,269 logic cells). The 1.3 synthesis
netlist that sign-off read for 1.3 has 41,297 logic cells because it was
made without the clock constraints: the copy's ``func.sdc`` sources its
other SDC files by a path from the project root, which the synthesis did
not find (five SDC-002 warnings in its log). The 1.3 layout is the 1.2
netlist with spares rewired, so its timing does not rest on that netlist.

ACLK synchroniser
-----------------

Commit 0d9542b clears the bus output registers through ``u_aclk_out_rst``,
a reset synchroniser on ACLK that the core reset asserts at once and no bus
or MBIST reset touches. ``make equivalence-rewrite`` ran its synthesis
netlist against the RTL of 94958a5::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found
    without partner: candidate u_core.u_clk_rst.u_aclk_out_rst.sync_n$_DFF_PN0_
    without partner: candidate u_core.u_clk_rst.u_aclk_out_rst.meta$_DFF_PN0_
    11 points rest on registers without partner and were not compared in full

The checker names no other register. The synchroniser's bypass mux drives,
through no buffer, exactly eleven pins of the synthesis netlist: RESET_B of
``add_data[0..7]``, ``add_par``, ``add_pl`` and ``add_v1``. The same netlist
against the synthesis netlist of 94958a5, registers paired, also ended in
exit 2, since the checker compares no point while a register has no partner.
The add bus reset unit bench printed the same lines from all three starts on
both commits.

Tests
-----

==================================  ==================  ==================
run                                 94958a5 (rewrite)   0d9542b (ACLK sync)
==================================  ==================  ==================
logic cells of the synthesis        42,269              42,231
unit benches (tests/unit/run.sh)    9 of 9              9 of 9
bench runs, four-state simulator    12 of 12            12 of 12
ds2_random, ds2_mimic               pass, pass          pass, pass
collide bad case                    fails as it must    fails as it must
model tests                         75 passed           not run
sign-off coverage                   98.98%, 97.90%      98.98%, 97.90%
sign-off mutants                    27/30, 17/20        27/30, 17/20
sign-off faults                     not run             10 of 10
==================================  ==================  ==================

The sign-off rows come from ``signoff run --only
lock,design,bench,coverage,mutants`` on the rewrite (6 jobs, mutants
22 min) and ``--only design,bench,coverage,mutants,faults`` on the
synchroniser commit (8 jobs, mutants 21 min, faults 10 min). The ring fault
of the framer is caught by the framer unit bench and the three faults of the
1.3 fixes by the LOS and swap unit benches and bench run collide, as in 1.3.
The survivors are the same on both commits and those of 1.3:
``avg_filtered[15]`` stuck at 0, one request FIFO synchroniser output stuck
at 0, the scan select of chain 1 stuck at 0, and in control logic ``half``
without reset, ``at_c3`` stuck at 0 and ``searching`` inverted into
``m_late``.

Lock on the older releases
--------------------------

The lock now holds the bench. ``signoff lock`` on clean clones of the
release commits::

    704f595  LOCK FAIL  1 of 6 locked files are missing or changed: tb/haramosh_tb.sv
    77636e0  LOCK FAIL  1 of 6 locked files are missing or changed: tb/haramosh_tb.sv
    c4ac77f  LOCK FAIL  1 of 6 locked files are missing or changed: tb/haramosh_tb.sv
    54a4b12  LOCK FAIL  1 of 6 locked files are missing or changed: tb/haramosh_tb.sv
