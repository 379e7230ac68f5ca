r20: where the power of release 1.1 goes
========================================

We rebuilt the 1.1 layout from commit 1ac22f0 (flow and RTL equal to the
release commit 77636e0; the final DEF has the release's SHA-256,
``9f14d96d...``) and ran sign-off's power check on it alone::

    signoff run signoff/haramosh.toml -j 6 --only power --out build/signoff/power11
    PASS  power        8 of 8 items passed, 566 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=50.099

The activity is sign-off's own. It runs the bench's workload on the final
netlist at the signed-off period, counts the toggles and the time at 1 of
every pin, clock pins included, and annotates them before it reports each
instance's power at the typical corner. ``make power-breakdown`` (commit
d7bc3d7, ``scripts/power_breakdown.py``) reads that run's
``power/instances.tsv`` and ``activity/activity.tcl`` together with the final
netlist and splits the total:

- The clock tree is every buffer, inverter, clock gate and clock mux reached
  from a clock pad. A tree cell is filed under the unit that holds most of
  the sinks below it, so the shared upper levels count mostly towards the
  stores. Its switching power includes the wires and the flops' clock pins
  that it drives.
- The register clock pins are an estimate. For each flop kind we take the
  median internal power of the flops of that kind whose output never
  toggles while their clock runs at the full rate, and scale it by each
  flop's own clock rate. The rest of a flop's power is its internals.
- SRAMs, pads and all other cells (combinational, hold and repair buffers,
  ties) follow by cell kind. A flow cell takes the unit of its first load.

Results
-------

Power in mW at the typical corner (1.20 V, 25 C) on the workload:

======================  ======  ==========  =========  ======  =====  ====  ======
unit                    clock   register    register   logic   SRAM   pads  total
                        tree    clock pins  internals
======================  ======  ==========  =========  ======  =====  ====  ======
store controllers (6)   7.144   13.354      0.019      0.135   0      0     20.652
smoother                2.677   5.847       0.043      0.086   0      0     8.652
mapper                  1.294   3.132       0.031      0.156   0      0     4.612
counters                0.934   2.083       0.002      0.000   0      0     3.020
add bus interface       0.786   1.432       0.022      0.081   0      0     2.321
DS1 packers (3)         1.474   0.524       0.161      0.043   0      0     2.202
registers               0.515   0.763       0.001      0.000   0      0     1.279
DS2 demultiplexers      0.453   0.460       0.071      0.082   0      0     1.066
DS3 input stages        0.268   0.467       0.044      0.073   0      0     0.851
DS3 framers             0.123   0.300       0.051      0.026   0      0     0.500
all other               0.284   0.321       0.018      0.118   0.188  0     0.928
pads                    0       0           0          0       0      4.015 4.015
all                     15.953  28.681      0.463      0.800   0.187  4.015 50.099
======================  ======  ==========  =========  ======  =====  ====  ======

The clock network and the flops' clock pins take 44.6 of the 50.1 mW. Data
hardly moves in this design (one DS1 bit per channel every 90 clk cycles),
so the internals and the logic are below 1.3 mW together. Glitches are not
counted, which flatters the logic but not the clock. The store controllers
alone take 41% of the chip, because 2,628 of their flops run on the free
clock.

Existing clock gates and their enables on the workload:

======================  =====  =====  =====================
gates                   count  sinks  enable duty
======================  =====  =====  =====================
DS1 packer words        132    2,640  0.0005 to 0.0096
DS2 demultiplexers      21     1,575  0.026 to 0.043
DS3 framers             3      177    0.20 to 0.32
march engines           8      973    0 (MBIST idle)
configuration           6      145    0 (no write)
======================  =====  =====  =====================

Of the 11,305 flops, 5,795 have no clock gate. The largest ungated groups
(an inferred enable means that synthesis mapped an enable flop, so the
register holds its value under an enable in the RTL; the toggle rate is the
mean output toggles per clock):

=============================================  =====  =======  =======
register                                       flops  enable   toggles
=============================================  =====  =======  =======
smoother queue entries                         912    yes      0.0003
store controller ``fill`` (per channel)        756    yes      0.0001
store controller ``wptr`` (per channel)        420    yes      0.0001
add bus byte FIFO entries                      184    yes      0.0020
counter ``stale``                              168    yes      0.0000
mapper ``bip_acc``                             168    yes      0.0003
mapper ``just_latched``                        168    yes      0.0000
add bus request FIFO entries                   136    yes      0.0010
store controller ``capture``                   96     no       0.0051
store controller ``a_late_data``, ``a_din``    192    yes      0.0017
store controller ``slip_pending``, ``run``     168    mixed    0.0000
smoother decision entries                      56     yes      0.0000
=============================================  =====  =======  =======

The whole list, with the unit of each register, is in
``build/flow/reports/power_breakdown.rpt``.

Decisions
---------

- Clock gating in the RTL goes first to the groups above that hold their
  value under an existing enable: the per-channel arrays of the store
  controllers, the smoother and decision queues, the mapper's per-channel
  accumulators, the counters' ``stale`` and queue, and the FIFO entries of
  the add bus. Their outputs toggle in fewer than one clock in 300.
- The clock tree's own 16 mW falls with the gating only below the gates.
  The tree above them, and its wire, is the designed structure's work.
- The hold buffers (r18: 1,609) cost little power here, since their data
  hardly toggles. They are recovered for area, at the SRAM pins and scan
  links where they arise.

Not checked
-----------

- The split of a flop's power between its clock pin and its internals rests
  on the idle flops of each kind; it is not a Liberty calculation.
- Glitch power is left out by sign-off's activity, so the logic's share is
  a lower bound.
