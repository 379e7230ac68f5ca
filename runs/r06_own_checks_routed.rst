r06: the project's own checks on the routed chip
================================================

We ran the project's checks on the routed netlist of r04
(``build/flow/final/haramosh.v``) and its extracted parasitics.

=====================================  ======  ==========================================
check                                  result  figures
=====================================  ======  ==========================================
scan shift through all eight chains    pass    1,373 or 1,374 flops a chain, 4 s
no unknown control output after reset  pass    RTL and routed netlist, 60 memory enables
no test or BIST cell at SRAM pins      pass    no logic in front of any store or counter
                                               capture register
clock and utilisation report           pass    clk register skew 233.5 ps slow, 115.9 ps
                                               fast, limit 250 ps
=====================================  ======  ==========================================

Insertion delay and skew over every sink, extracted wires::

    clock  corner  sinks  max ns  skew ps  register skew ps
    clk    slow    10754  4.0706    964.3             233.5
    clk    fast    10754  1.7095    414.8             115.9
    aclk   slow      220  3.1637     66.7              66.7
    sck    slow      135  5.1931   1668.7            1668.7
    utilisation 0.6018

The skew over all clk sinks (964 ps) is between the clock gates' clock pins,
which are early by design, and the phase memory's port A, which is late by
0.33 ns for DR-1; over registers it is 233.5 ps. On ``sck`` the spread lies
between the rising-edge shift registers and the 32 falling-edge MISO
registers, which sign-off's port skew check passes. The insertion delay is
about 1.7 ns higher than at the clock tree stage, all of it ahead of the clk
pad, where the extracted port net carries the pad and bond pad metal.

The SRAM path check found one BIST register reaching ``u_ph``'s read enable
through the smoother's arbiter on the placed netlist of r03. The smoother now
takes the MBIST hold into a register of its own (commit e7cae22), and the
routed netlist passes. The MBIST run of the bench, which the sign-off
command also runs on the routed netlist, completes all eight memories in
4,102 cycles.
