r03: core sized from the measured area
======================================

Run r02 showed the planned core at 78% utilisation. We measured the
scan-inserted netlist of the 12-word stores after the scan stage: 45,644
standard cells of 1,015,378 um² beside 490,878 um² of SRAMs. At 56% the core
needs 2,689,744 um², so the core became 1,792.80 x 1,500.66 um (397 rows,
centring the store column) and the die 2,532.96 x 2,241.54 um. Macro and pad
order stayed as planned.

The placer first filled the store channels to 60 to 68%. A partial blockage
emptied them but left the store write-address registers 2.2 to 2.6 ns short,
so soft blockages over the channel middles were used instead, and the
registers on each SRAM output pin are placed in the rows in front of it.

=============================  ==============  ===============
figure                         r02             r03
=============================  ==============  ===============
core (um)                      1,489.92 x      1,792.80 x
                               1,338.12        1,500.66
utilisation after placement    78.0%           57.9%
store channel density          81.1 to 81.5%   29.1 to 29.8%
farthest capture register      not measured    25.2 um (u_cnt)
bus flops from their pads      63.7 to 69.0 um 62.8 to 68.1 um
WNS func / mbist / shift (ns)  +0.21 / +0.21   +0.21 / +0.21
                               / +4.23         / +1.38
hold, ideal clocks (ns)        -0.68           -0.67
=============================  ==============  ===============

From ``build/flow/reports/check_floorplan.rpt`` and the phase memory report::

    start utilisation 56.0% (scan netlist 1015378 um2, SRAMs 490878 um2)
    utilisation 57.9% after placement (cells 1067254 um2)
    scan chains [1374, 1374, 1373, 1374, 1374, 1373, 1374, 1373]
    check_floorplan: PASS
    u_core.u_ph.u_mem/A_DIN[10]                  7.71    7.51    0.21 (MET)
    u_core.u_smoother.operand_sd[10]$_DFF_P_/D   6.55    6.09    0.46 (MET)

The two DR-1 paths are the read-modify-write from ``u_ph`` B_DOUT through the
bypass mux to A_DIN (+0.21 ns) and B_DOUT to the bypass operand register
(+0.46 ns). The slack is sensitive to placement: a change in the order in
which the capture registers were placed moved it from +0.21 to -0.01 ns.
Clocks are still ideal and wires estimated. The flow from synthesis through
placement, its checks and early sign-off took 84 s on 8 threads.
