r02: trial placement on the planned core
========================================

The ES_DEPTH 18 netlist was placed on the plan's core of 1,489.92 x
1,338.12 um (die 2,230.08 x 2,079.00 um), with the pad ring, the store column
of three facing pairs, ``u_ph`` on the south edge and ``u_cnt`` on the north
edge. Scan flops were swapped in after the floorplan, and 10,990 flops were
stitched into eight chains of 1,373 or 1,374.

Timing after detailed placement, slow corner, estimated wires, ideal clocks,
215 ps setup uncertainty::

    func    worst slack max 0.21   tns max 0.00
    mbist   worst slack max 0.21   tns max 0.00
    shift   worst slack max 4.23   tns max 0.00

The worst func path is the phase memory's read-modify-write of DR-1, from
``u_core.u_ph.u_mem/B_DOUT[1]`` (5.55 ns) through the bypass mux and the
update to ``u_core.u_ph.u_mem/A_DIN[27]``, with 0.21 ns to spare. Hold shows
-0.68 ns on the BIST inputs of ``u_ph`` with ideal clocks; it is repaired
after the clock tree.

The floorplan check failed on two counts::

    utilisation 78.0% (cells 1063545 um2, SRAMs 490878 um2)
    channel at y 575.45 to 676.62: 101.17 um, density 81.5%
    FAIL utilisation 78.0% is over 70%
    FAIL store channel at y 575.45 is 81.5% full

The standard cells need 1.06 mm2 after scan and repair, where the plan
assumed 0.62 mm2, so the planned core starts at 78% rather than 56%. The
store channels follow the overall density. A partial blockage over the
channels left them empty and pushed the capture registers away from the
pins, so it was taken out again. The fix is the plan's own rule: size the
core from the measured area for 56% (run r03). Early sign-off on this
placement passed its sdc, constrained and exceptions checks in all three
modes (SIGNOFF PARTIAL). The equivalence check of this netlist did not
finish.
