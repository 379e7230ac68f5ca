#!/usr/bin/env bash
set -euo pipefail
export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
seed=${SMOOTHER_SEED:-1}
lines=${SMOOTHER_LINES:-20000}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$root/rtl
unit=$root/tests/unit

command -v verilator >/dev/null || { echo "unit: verilator not found" >&2; exit 1; }
for file in "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || { echo "unit: missing $file" >&2; exit 1; }
done

rm -rf "$build"
mkdir -p "$build"
cd "$root"
passed=0

# Runs a command that must fail, to show that a check catches a bad input.
must_fail() {
  local log=$1
  shift
  if "$@" >"$log" 2>&1; then
    echo "unit: '$*' passed but must fail, see $log" >&2
    exit 1
  fi
  grep -q "FAILED" "$log" || { echo "unit: '$*' failed without a verdict, see $log" >&2; exit 1; }
}

# Runs a case that an assertion must stop, with the assertion's own message.
must_fire() {
  local log=$1
  local message=$2
  shift 2
  if "$@" >"$log" 2>&1; then
    echo "unit: '$*' passed but must fail, see $log" >&2
    exit 1
  fi
  grep -q "$message" "$log" || { echo "unit: '$*' failed without '$message', see $log" >&2; exit 1; }
}

# Verilator, two build jobs, simulation on one thread
compile() {
  local top=$1
  shift
  verilator --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-SPECIFYIGN -j 2 --threads 1 \
    --top-module "$top" -Mdir "${mdir:-$build/$top}" "$@" >"${mdir:-$build/$top}.build.log" 2>&1 \
    || { tail -30 "${mdir:-$build/$top}.build.log" >&2; exit 1; }
}

# MODEL TESTS
PYTHONPATH=$root python3 -m pytest -q -p no:cacheprovider "$root/model/tests" 2>&1 | tee "$build/model.log"
passed=$((passed + 1))

# SMOOTHER BENCH
compile smoother_tb \
  "$rtl/haramosh_pkg.sv" "$rtl/clk_gate.sv" "$rtl/smoother_queue.sv" "$rtl/smoother_update.sv" "$rtl/smoother.sv" \
  "$rtl/sram_ph.sv" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$unit/smoother_tb.sv"

python3 -m model.smoother --vectors "$lines" --seed "$seed" "$build/smoother_vectors" | tee "$build/smoother_vectors.log"
"$build/smoother_tb/Vsmoother_tb" +vectors="$build/smoother_vectors" 2>&1 | tee "$build/smoother.log"
grep -q "smoother_tb PASSED" "$build/smoother.log"

python3 -m model.smoother --vectors 2000 --seed "$seed" --corrupt answer "$build/smoother_wrong" >/dev/null
must_fail "$build/smoother_wrong.log" "$build/smoother_tb/Vsmoother_tb" +vectors="$build/smoother_wrong"
passed=$((passed + 1))

# MARCH BENCH
compile march_tb \
  "$rtl/clk_gate.sv" "$rtl/mbist_march.sv" "$unit/faulty_sram_2p.sv" "$unit/faulty_sram_1p.sv" \
  "$unit/march_tb.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"

"$build/march_tb/Vmarch_tb" 2>&1 | tee "$build/march.log"
grep -q "march_tb PASSED" "$build/march.log"

must_fail "$build/march_no_inject.log" "$build/march_tb/Vmarch_tb" +no_inject
passed=$((passed + 1))

# MAPPER READ BOUNDS
# The bound checker of the bench on the mapper alone: every slot of four
# frames, then each array index forced past its end once.
compile mapper_bounds_tb \
  "$rtl/haramosh_pkg.sv" "$rtl/clk_gate.sv" "$rtl/vt_mapper.sv" "$root/tb/mapper_bounds.sv" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$root/tests/cases/mapper_bounds/mapper_bounds_tb.sv"

"$build/mapper_bounds_tb/Vmapper_bounds_tb" 2>&1 | tee "$build/mapper_bounds.log"
grep -q "mapper_bounds_tb PASSED" "$build/mapper_bounds.log"

for read in column b3_value just_latched fetch_bits bip_acc b3_acc; do
  message="mapper_bounds: ${read/column/COLUMN_TABLE} read at"
  must_fire "$build/mapper_bounds_$read.log" "$message" "$build/mapper_bounds_tb/Vmapper_bounds_tb" +bad="$read"
done
passed=$((passed + 1))

# STORE BENCH
# Every start position of three channels, filled to full and drained to empty.
# The bad case moves the overflow threshold one word down.
store_models=("$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
compile es_ctrl_tb \
  "$rtl/haramosh_pkg.sv" "$rtl/clk_gate.sv" "$rtl/es_ctrl.sv" "$rtl/sram_es.sv" "${store_models[@]}" "$unit/es_ctrl_tb.sv"

"$build/es_ctrl_tb/Ves_ctrl_tb" 2>&1 | tee "$build/es_ctrl.log"
grep -q "es_ctrl_tb PASSED" "$build/es_ctrl.log"

mkdir -p "$build/es_ctrl_early"
sed -f "$root/tests/cases/es_ctrl_early_overflow/early_overflow.sed" "$rtl/es_ctrl.sv" >"$build/es_ctrl_early/es_ctrl.sv"
if cmp -s "$rtl/es_ctrl.sv" "$build/es_ctrl_early/es_ctrl.sv"; then
  echo "unit: tests/cases/es_ctrl_early_overflow/early_overflow.sed no longer changes rtl/es_ctrl.sv" >&2
  exit 1
fi
mdir=$build/es_ctrl_early/obj compile es_ctrl_tb \
  "$rtl/haramosh_pkg.sv" "$rtl/clk_gate.sv" "$build/es_ctrl_early/es_ctrl.sv" "$rtl/sram_es.sv" "${store_models[@]}" "$unit/es_ctrl_tb.sv"
must_fail "$build/es_ctrl_early.log" "$build/es_ctrl_early/obj/Ves_ctrl_tb"
passed=$((passed + 1))

echo "unit: $passed passed, 0 failed"
