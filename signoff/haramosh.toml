include = ["signoff/haramosh.limits.toml", "signoff/haramosh_chip.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/haramosh.v"
def = "build/flow/final/haramosh.def"
gds = "build/flow/final/haramosh.gds"

# FAULTS
# Faults of the M12 framer and the store controller, each caught by the run named with it.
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
command = "python3 scripts/bench_sim.py --work build/faults/ds2_random +test=ds2_random"
says = "bench: 0 passed, 1 failed"

[[fault]]
patch = "tests/faults/m12_m_late_kept.patch"
command = "bash tests/unit/run.sh"
says = "ds2_demux_tb FAILED on m_spoiled"

[[fault]]
patch = "tests/faults/store_full_reads_empty.patch"
command = "bash tests/unit/run.sh"
says = "es_ctrl_tb FAILED"

[[fault]]
patch = "tests/faults/store_overflow_no_slip.patch"
command = "python3 scripts/bench_sim.py --work build/faults/collide +test=collide"
says = "bench: 0 passed, 1 failed"
