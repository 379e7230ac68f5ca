#!/usr/bin/env bash
# Checks run on every landing, in two lists side by side. The first holds the sign-off groups that need only
# sources. The second holds the model, unit benches, the bench runs in four states with the bound checkers and
# the DS2 framing runs, the bench's bad case, the cases of the TopMetal2 spacing deck, the flow through placement
# with its own checks and early sign-off, the equivalence of the placed netlist, and the project's own netlist
# checks (scan shift, unknowns after reset, SRAM paths with their bad case). The equivalence against an earlier
# commit needs the history, so it runs in make signoff only.
set -u
cd "$(dirname "$0")/.."
export THREADS="${THREADS:-8}"

bash scripts/run_steps.sh \
  "signoff_sources=signoff run signoff/haramosh.toml --only lock,design,bench,coverage,mutants --out build/signoff/sources" &
sources=$!

bash scripts/run_steps.sh \
  "model=python3 -m pytest -q model/tests" \
  "unit=UNIT_BUILD=build/unit bash tests/unit/run.sh" \
  "bench=python3 scripts/bench_sim.py --work build/checks/bench" \
  "ds2_framing=python3 scripts/bench_sim.py --work build/checks/ds2 +test=ds2_random" \
  "ds2_mimic=python3 scripts/bench_sim.py --work build/checks/ds2_mimic +test=ds2_mimic" \
  "pad_table=make check-pad-table" \
  "area_case=make check-area-case" \
  "collide_case=make check-collide-case" \
  "wide_space_case=make check-wide-space-case" \
  "flow=make flow-ci" \
  "equivalence=make equivalence" \
  "scan_shift=python3 scripts/scan_shift_sim.py build/flow/dplace/haramosh.v build/flow/stitch/chains.rpt --work build/checks/scan" \
  "reset_x=python3 scripts/xprop_sim.py --work build/checks/xprop_rtl && python3 scripts/xprop_sim.py --netlist build/flow/dplace/haramosh.v --work build/checks/xprop_placed" \
  "sram_paths=python3 scripts/check_sram_paths.py build/flow/dplace/haramosh.v --report build/checks/sram_paths.rpt && ! python3 scripts/check_sram_paths.py tests/cases/sram_bist_mux/haramosh.v --memories u_core.u_es0.u_mem && python3 scripts/check_sram_paths.py tests/cases/sram_bist_shared/haramosh.v --memories u_core.u_es0.u_mem,u_core.u_es1.u_mem | grep -q 'drives the BIST pins of u_core.u_es0.u_mem, u_core.u_es1.u_mem'"
steps=$?

wait $sources
sources_status=$?
[ "$steps" -eq 0 ] && [ "$sources_status" -eq 0 ]
