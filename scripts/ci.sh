#!/usr/bin/env bash
# Checks run on every landing: model, unit benches, the sign-off groups that need only sources, the flow
# through placement with its own checks and early sign-off, and the equivalence of the placed netlist.
set -u
cd "$(dirname "$0")/.."
export THREADS="${THREADS:-8}"

bash scripts/run_steps.sh \
  "model=python3 -m pytest -q model/tests" \
  "unit=UNIT_BUILD=build/unit bash tests/unit/run.sh" \
  "signoff_sources=signoff run signoff/haramosh.toml --only lock,design,bench,mutants --out build/signoff/sources" \
  "flow=make flow-ci" \
  "equivalence=make equivalence"
