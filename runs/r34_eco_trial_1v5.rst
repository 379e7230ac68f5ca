r34: a trial metal-only change on a spare register of the 1.5 layout
====================================================================

Release 1.5 holds a spare register in each spare cluster, so that a later
metal-only change can add state. This run shows that such a change can take
one. It is a trial, not a release: its layout stays in ``build/eco_trial``
and ``rtl/`` keeps the 1.5 RTL.

Rewiring step
-------------

``flow/eco_rewire.tcl`` counted a spare as free only while none of its
outputs had a net. A spare register on a chain always drives the next scan
input, so none was ever free, and moving its Q to a new net would leave the
next scan input undriven (DR-32). The step now knows the spare register
(``eco_flop`` in the change list): it is free while its data input is on
its cluster's tie. When it is taken, the data input moves to the change's
source net, Q keeps its chain net, and the change's loads join that net
within the load limit. The report lists every free spare register before a
change, nearest first. ``flow/eco_chains.tcl`` traces every chain through
the scan inputs of the changed database, and ``flow/eco_map.py`` maps the
taken register to its RTL register for the proof.

The change
----------

STATUS bit 27 (aligned) is read one cycle later, through a new register
``u_core.u_regs.aligned_q`` on the core reset
(``tests/cases/eco_spare_flop/aligned_delay.patch`` and ``changes.tcl``).
``make eco-trial ECO_TRIAL_FROM=build/flow THREADS=3`` ran it on the final
database of run r33 (DEF SHA-256 5d3477b64cb5ff39..., the same layout), in
``build/eco_trial``, at commit 6e9b9d1, in 9 min 15 s with the start GDS
taken from the build:

==========================  ===============================================
item                        result
==========================  ===============================================
free spare registers        70 before the change, nearest ``spare_q[65]``
                            of cluster 65, 40.4 um from the load pin
taken register              ``u_core.u_spares.spare_q[65]``, data input off
                            tie ``spare_65_low3`` onto
                            ``u_core.u_add_if.u_aligned_sync.q``
its Q                       keeps its chain net (next scan input
                            ``u_cnt_ctrl.din[3]/SCD``) and gains the STATUS
                            read gate, 2 loads of 8
cells                       none added, removed or moved; 3 nets changed,
                            one stub of 223.6 um left on Metal3 to Metal5
wiring                      0 faults, 0 router rule violations
==========================  ===============================================

The timing of the changed database, every mode at both corners, equals that
of the start (flow/eco_timing.tcl, worst slack in ns):

==========  =====  =====
scene       setup  hold
==========  =====  =====
slow        0.492  0.351
fast        3.999  0.108
shift_slow  3.038  0.288
shift_fast  8.138  0.090
==========  =====  =====

The new register's data input has 5.498 ns of setup and 0.886 ns of hold
slack.

Checks
------

* Chains: the chains traced from the changed database equal the clock tree
  stage's ``chains.rpt`` line for line; the taken register is flop 897 of
  chain 7. The scan shift simulation of the changed netlist: "SCAN SHIFT
  PASS", 0 mismatches in all eight chains.
* Equivalence: the patched RTL against its synthesis, exit 0; that
  synthesis against the changed netlist with the map pairing ``spare_q[65]``
  and ``aligned_q``, exit 0. A routed netlist needs the project's
  equivalence job to accept the copies that the clock tree makes of a clock
  gate (``EQUIV_ROUTED=1``), which assumes the copies start alike.
* Frozen check of the sign-off command
  (``tests/cases/eco_spare_flop/frozen.toml``): 12 of 12 items passed; base
  layers, pins, pin order and outline unchanged, and Via3 to TopMetal2
  unchanged.
* GDS comparison against the start GDS, Metal1 to Metal3 allowed: "PASS
  every layer outside the allowed list is equal"; Metal2, Via1, Via2 and
  Metal3 differ.
* Bad cases (``make eco-trial-cases``), each failing as it must: a change
  list that moves the taken register's Q to the source net (rewiring), a
  patched DEF with Q on a net of its own (splice), the same fault in the
  final DEF (chain trace: "chain 7 has 0 successors after 897 flops"), a
  timing table with a hold miss, a map to a register that does not exist, a
  chain report with two flops swapped, and the changed netlist without the
  map (equivalence, exit 2).

Not run or not checked
----------------------

- The delayed STATUS bit was not simulated, on the RTL or on the netlist.
  Only the proof ties the netlist to the patch.
- Sign-off's DRC, LVS, equiv, slack and gate simulation were not run on the
  trial layout; only its frozen check ran.
- The RTL patch leaves ``spare_q[65]`` in ``u_spares``, unread. A patch that
  also took it out of ``u_spares`` made the RTL step end undecided (exit 2)
  after 600 s, while each half of that patch passed alone.
- The trial is not in CI.
