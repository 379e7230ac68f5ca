r01: first synthesis and the store depth
========================================

The full RTL was synthesized at the slow corner (1.08 V, 125 C) with the
functional constraints, registers kept under their RTL names, and the
process's LEF in place of a wire-load model. We synthesized twice, with the
elastic depth at both ends of its accepted range.

=========  =======  =========  ===========  =======  ======================
ES_DEPTH   cells    registers  logic cells  buffers  estimated clk slack
=========  =======  =========  ===========  =======  ======================
18         45,864   10,990     43,869       1,913    +0.08 ns
12         45,716   10,989     43,673       1,961    +0.07 ns
=========  =======  =========  ===========  =======  ======================

Logic cells leave out buffers, ties, pads and memories. The stores are SRAMs,
so the depth only changes pointers, fill arithmetic and the address table,
0.4% of the logic. We set ``ES_DEPTH`` to 12, the depth nearest the planned
31,000 cells, which leaves 24 bits of margin on each side of the centre.

The logic is 41% over the plan's 31,000. About 11,000 flip-flops dominate:
the smoother's seven event queues, the packers' 84 word registers and write
queues, and the store controllers' per-channel pointers. The cell limit of
the specification (62,000) is met. The latest path of the estimate runs from
``u_ph`` B_DOUT to A_DIN, as the plan expects.

The synthesis log warns that a few array reads in ``vt_mapper`` can pass the
end of their range for index values that never occur (SV-276 class). Nothing
was changed for it yet.
