include = ["signoff/haramosh.limits.toml", "signoff/haramosh_chip.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/haramosh.v"
def = "build/flow/final/haramosh.def"
gds = "build/flow/final/haramosh.gds"

# FAULTS
# Faults of the M12 framer, the store controller and the reset and counter fixes, each caught by the run named
# with it
[[fault]]
patch = "tests/faults/m12_c_check_off.patch"
command = "python3 scripts/bench_sim.py --work build/faults/ds2_mimic +test=ds2_mimic"
says = "bench: 0 passed, 1 failed"

[[fault]]
patch = "tests/faults/m12_single_confirmation.patch"
command = "python3 scripts/bench_sim.py --work build/faults/ds2_mimic +test=ds2_mimic"
says = "bench: 0 passed, 1 failed"

[[fault]]
patch = "tests/faults/m12_payload_while_tracking.patch"
command = "python3 scripts/bench_sim.py --work build/faults/ds2_random +test=ds2_random"
says = "bench: 0 passed, 1 failed"

[[fault]]
patch = "tests/faults/m12_ring_skips_offset.patch"
# With the fixes of release 1.3 the longest hunt of run ds2_random with this fault is 2.76 ms, under its 3 ms
# bound, so the framer unit bench, which wants every frame at the model's bit, catches it.
command = "UNIT_BUILD=$PWD/build/faults/ring bash tests/unit/run.sh"
says = "ds2_demux_tb FAILED on random"

[[fault]]
patch = "tests/faults/m12_m_late_kept.patch"
command = "UNIT_BUILD=$PWD/build/faults/m_late bash tests/unit/run.sh"
says = "ds2_demux_tb FAILED on m_spoiled"

[[fault]]
patch = "tests/faults/store_full_reads_empty.patch"
command = "UNIT_BUILD=$PWD/build/faults/store bash tests/unit/run.sh"
says = "es_ctrl_tb FAILED"

[[fault]]
patch = "tests/faults/store_overflow_no_slip.patch"
command = "python3 scripts/bench_sim.py --work build/faults/collide +test=collide"
says = "bench: 0 passed, 1 failed"

[[fault]]
patch = "tests/faults/c3_los_sync_port_reset.patch"
command = "UNIT_BUILD=$PWD/build/faults/los bash tests/unit/run.sh"
says = "los_reset_tb from start 0"

[[fault]]
patch = "tests/faults/c4_outputs_bus_reset.patch"
command = "python3 scripts/bench_sim.py --work build/faults/bus_reset +test=collide"
says = "bench: 0 passed, 1 failed"

[[fault]]
patch = "tests/faults/c5_swap_unguarded.patch"
command = "UNIT_BUILD=$PWD/build/faults/swap bash tests/unit/run.sh"
says = "cnt_swap_tb FAILED"

[[fault]]
patch = "tests/faults/c2_repeat.patch"
command = "python3 scripts/bench_sim.py --work build/faults/c2_repeat +test=workload"
says = "bench: 0 passed, 1 failed"

# Faults of the smoother's read-modify-write bypass, which only the loop check of the bench sees at the ports. The
# seed 3 run restarts port 2, so store 4 is on the refilling side there. A stale bypass word shows only where the
# lost update was a decision or a clear, so it is caught by chance: by the seed 3 run in the simulator, by the seed 2
# run (store 5 channel 66) under Verilator.
[[fault]]
patch = "tests/faults/smoother_bypass_match_store4.patch"
command = "python3 scripts/bench_sim.py --work build/faults/bypass_match +test=spi,realign,realign_twice,loop +seed=3 +second_edge=7"
says = "ERROR loop: store 4 channel"

[[fault]]
patch = "tests/faults/smoother_bypass_stale_word.patch"
command = "python3 scripts/bench_sim.py --work build/faults/bypass_stale +test=spi,realign,realign_twice,loop +seed=3 +second_edge=7"
says = "ERROR loop: store 5 channel"

# A DS2 that keeps its frame through a DS3 loss passes bits of a wrong position once the DS3 is back. The STATUS and
# ALARM checks of the test fail as well, so the string is one of the loss check.
[[fault]]
patch = "tests/faults/ds2_kept_over_ds3_loss.patch"
command = "python3 scripts/bench_sim.py --work build/faults/ds3_loss +test=ds3_loss"
says = "match no position of its own DS1"

# CROSSINGS
# The bus output registers are cleared by the core reset through a reset synchroniser in ACLK.
[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.u_core_rst.sync_n"]
to = ["u_core.u_clk_rst.u_aclk_out_rst.meta", "u_core.u_clk_rst.u_aclk_out_rst.sync_n"]
reason = "the core reset asserts the ACLK reset of the bus output registers at once and is released there through a reset synchroniser"
