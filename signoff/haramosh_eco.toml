# Release 1.3, a metal-only ECO on the final layout of release 1.2, with the same limits
include = ["signoff/haramosh.limits.toml", "signoff/haramosh_chip.toml"]
name = "haramosh-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/haramosh.v"
def = "build/eco/final/haramosh.def"
gds = "build/eco/final/haramosh.gds"

# FROZEN BASE LAYERS
# The ECO rewires spare cells on Metal1 to Metal3 and their vias. Every cell keeps its place, so the masks of the
# base layers are used again, and the power grid and the routes over the SRAMs on the upper layers stay as
# they are.
[frozen]
start = "build/flow/final/haramosh.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change list's rewired nets, those that lose or gain a pin (eco/changes.tcl, build/eco/final/eco.rpt)
[[goal]]
figure = "nets_rerouted"
max = 30

# CROSSINGS
# The bus output registers are cleared by the core reset.
[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.u_core_rst.sync_n"]
to = ["u_core.u_add_if.add_data", "u_core.u_add_if.add_par", "u_core.u_add_if.add_pl", "u_core.u_add_if.add_v1"]
reason = "the core reset is released in clk and reaches the ACLK output registers without a synchroniser; their inputs are idle and equal the cleared values from rst_n until a marker after the ACLK reset's release, so the release cannot change them"

# FAULTS
# The faults of the framer and the store controller, planted in rtl/ and carried into the 1.3 copy by make.
[[fault]]
patch = "tests/faults/m12_c_check_off.patch"
build = "make eco-src"
command = "python3 build/eco/src/scripts/bench_sim.py --work $PWD/build/faults/eco/ds2_mimic +test=ds2_mimic"
says = "bench: 0 passed, 1 failed"

[[fault]]
patch = "tests/faults/m12_single_confirmation.patch"
build = "make eco-src"
command = "python3 build/eco/src/scripts/bench_sim.py --work $PWD/build/faults/eco/ds2_mimic +test=ds2_mimic"
says = "bench: 0 passed, 1 failed"

[[fault]]
patch = "tests/faults/m12_payload_while_tracking.patch"
build = "make eco-src"
command = "python3 build/eco/src/scripts/bench_sim.py --work $PWD/build/faults/eco/ds2_random +test=ds2_random"
says = "bench: 0 passed, 1 failed"

[[fault]]
patch = "tests/faults/m12_ring_skips_offset.patch"
build = "make eco-src"
# On the 1.3 copy the longest hunt of run ds2_random with this fault is 2.76 ms, under its 3 ms bound, so the
# framer unit bench, which requires every frame at the model's bit, catches it here.
command = "UNIT_BUILD=$PWD/build/faults/eco/ring bash build/eco/src/tests/unit/run.sh"
says = "ds2_demux_tb FAILED on random"

[[fault]]
patch = "tests/faults/m12_m_late_kept.patch"
build = "make eco-src"
command = "UNIT_BUILD=$PWD/build/faults/eco/unit bash build/eco/src/tests/unit/run.sh"
says = "ds2_demux_tb FAILED on m_spoiled"

[[fault]]
patch = "tests/faults/store_full_reads_empty.patch"
build = "make eco-src"
command = "UNIT_BUILD=$PWD/build/faults/eco/unit bash build/eco/src/tests/unit/run.sh"
says = "es_ctrl_tb FAILED"

[[fault]]
patch = "tests/faults/store_overflow_no_slip.patch"
build = "make eco-src"
command = "python3 build/eco/src/scripts/bench_sim.py --work $PWD/build/faults/eco/collide +test=collide"
says = "bench: 0 passed, 1 failed"

# Faults of the 1.3 fixes, each planted in the copy and restoring the 1.2 behaviour
[[fault]]
patch = "eco/faults/c5_swap_unguarded.patch"
command = "bash build/eco/src/tests/unit/run.sh"
says = "cnt_swap_tb FAILED"

[[fault]]
patch = "eco/faults/c3_los_sync_port_reset.patch"
command = "UNIT_BUILD=$PWD/build/faults/eco/los bash build/eco/src/tests/unit/run.sh"
says = "los_reset_tb from start 0"

[[fault]]
patch = "eco/faults/c4_outputs_bus_reset.patch"
command = "python3 build/eco/src/scripts/bench_sim.py --work $PWD/build/faults/eco/bus_reset +test=collide"
says = "bench: 0 passed, 1 failed"
