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

# Builds without the C++ optimiser, for benches that run a few seconds at most
quick=(-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0)

# MODEL TESTS
PYTHONPATH=$root python3 -m pytest -q -p no:cacheprovider "$root/model/tests" 2>&1 | tee "$build/model.log"
passed=$((passed + 1))

# SMOOTHER BENCH
# The model's vector lines, then pairs of a decision and a store event of one
# channel in consecutive cycles and in one cycle, for a channel of stores 0,
# 3 and 5.
smoother_rtl=("$rtl/haramosh_pkg.sv" "$rtl/clk_gate.sv" "$rtl/smoother_queue.sv" "$rtl/smoother_update.sv")
smoother_models=("$rtl/sram_ph.sv" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
compile smoother_tb "${smoother_rtl[@]}" "$rtl/smoother.sv" "${smoother_models[@]}" "$unit/smoother_tb.sv"

python3 -m model.smoother --vectors "$lines" --seed "$seed" "$build/smoother_vectors" | tee "$build/smoother_vectors.log"
"$build/smoother_tb/Vsmoother_tb" +vectors="$build/smoother_vectors" 2>&1 | tee "$build/smoother.log"
grep -q "smoother_tb PASSED" "$build/smoother.log"

python3 -m model.smoother --vectors 2000 --seed "$seed" --corrupt answer "$build/smoother_wrong" >/dev/null
must_fail "$build/smoother_wrong.log" "$build/smoother_tb/Vsmoother_tb" +vectors="$build/smoother_wrong"

# The pairs alone must fail on a wrong second word in both orders of one
# pair, on a bypass compare that takes the lane bit from s / 2, which only
# the store 5 channel sees, and on a global channel with the lane and bit 0
# of the store channel swapped. The smoother's own assertions fire on both
# copies too, so the error limit lets the pairs report.
python3 -m model.smoother --vectors 2000 --seed "$seed" --corrupt pair "$build/smoother_wrong_pair" >/dev/null
must_fire "$build/smoother_wrong_pair.log" "pair 31, channel 30: .*second word" \
  "$build/smoother_tb/Vsmoother_tb" +vectors="$build/smoother_wrong_pair" +pairs_only

mkdir -p "$build/smoother_bad"
sed "s/head_sc\[3:1\], 1'(s % 2), head_sc\[0\]}/head_sc[3:1], 1'(s \/ 2), head_sc[0]}/" "$rtl/smoother.sv" \
  >"$build/smoother_bad/bypass_lane.sv"
sed "s/chosen_sc\[3:1\], chosen_lane, chosen_sc\[0\]}/chosen_sc[3:1], chosen_sc[0], chosen_lane}/" "$rtl/smoother.sv" \
  >"$build/smoother_bad/chan_lane.sv"
for bad in bypass_lane chan_lane; do
  if cmp -s "$rtl/smoother.sv" "$build/smoother_bad/$bad.sv"; then
    echo "unit: the bad case $bad no longer changes rtl/smoother.sv" >&2
    exit 1
  fi
  mdir=$build/smoother_bad/$bad compile smoother_tb "${quick[@]}" "${smoother_rtl[@]}" "$build/smoother_bad/$bad.sv" \
    "${smoother_models[@]}" "$unit/smoother_tb.sv"
done
must_fire "$build/smoother_bypass_lane.log" "pair 49, channel 83: .*second word" \
  "$build/smoother_bad/bypass_lane/Vsmoother_tb" +vectors="$build/smoother_vectors" +pairs_only +verilator+error+limit+1000000
must_fire "$build/smoother_chan_lane.log" "pair 0, channel 5: .*words written: 1" \
  "$build/smoother_bad/chan_lane/Vsmoother_tb" +vectors="$build/smoother_vectors" +pairs_only +verilator+error+limit+1000000
passed=$((passed + 1))

# MARCH BENCH
# Six stores and the phase memory on one sequencer and the counter memory on
# its own, each fault in each memory alone, in all at once and mixed with
# other faults in other memories.
march_models=("$unit/faulty_sram_2p.sv" "$unit/faulty_sram_1p.sv" "$unit/march_tb.sv" "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v")
compile march_tb "$rtl/clk_gate.sv" "$rtl/mbist_march.sv" "$rtl/mbist_compare.sv" "${march_models[@]}"

"$build/march_tb/Vmarch_tb" 2>&1 | tee "$build/march.log" | grep -v "^march_tb: .*@[0-9]"
grep -q "march_tb PASSED" "$build/march.log"

must_fail "$build/march_no_inject.log" "$build/march_tb/Vmarch_tb" +no_inject

# The last MATS++ element run upwards passes on clean memories, so only the
# sequencer's own check can stop it. A fail flag that never sets must stop
# the compare check.
mkdir -p "$build/march_bad"
sed "s/ || element == 4'd8;/;/" "$rtl/mbist_march.sv" >"$build/march_bad/mbist_march.sv"
sed "s/fail <= fail || mismatch;/fail <= fail;/" "$rtl/mbist_compare.sv" >"$build/march_bad/mbist_compare.sv"
for file in mbist_march.sv mbist_compare.sv; do
  if cmp -s "$rtl/$file" "$build/march_bad/$file"; then
    echo "unit: the bad case no longer changes rtl/$file" >&2
    exit 1
  fi
done
mdir=$build/march_bad/up compile march_tb \
  "$rtl/clk_gate.sv" "$build/march_bad/mbist_march.sv" "$rtl/mbist_compare.sv" "${march_models[@]}"
must_fire "$build/march_bad_up.log" "mbist_march: operation" "$build/march_bad/up/Vmarch_tb" +fault=clean
mdir=$build/march_bad/stuck compile march_tb \
  "$rtl/clk_gate.sv" "$rtl/mbist_march.sv" "$build/march_bad/mbist_compare.sv" "${march_models[@]}"
must_fire "$build/march_bad_stuck.log" "mbist_compare: fail is 0" "$build/march_bad/stuck/Vmarch_tb" +fault=cell81_bit3_sa1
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

# PACKER BENCH
# The 28 DS1s of a port at the line rate and at the shortest bit spacing,
# the store taking each word at once, at random or at the longest derived
# wait. A store that takes each word 82 cycles after it was queued, when the
# next bit of its DS1 may come in the same cycle, still gets it. One that waits 90
# cycles must stop on the packer's check, and the data it then takes must
# fail the bench.
compile pack_tb "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$rtl/clk_gate.sv" "$rtl/ds1_pack_queue.sv" \
  "$rtl/ds1_pack.sv" "$unit/pack_tb.sv"

"$build/pack_tb/Vpack_tb" 2>&1 | tee "$build/pack.log"
grep -q "pack_tb PASSED" "$build/pack.log"

"$build/pack_tb/Vpack_tb" +case=tight_bound_spread +wait=82 >"$build/pack_take_82.log" 2>&1 \
  || { echo "unit: pack_tb failed with takes at 82 cycles, see $build/pack_take_82.log" >&2; exit 1; }
grep -q "pack_tb PASSED" "$build/pack_take_82.log"
must_fire "$build/pack_take_late.log" "arrived while its word was queued" \
  "$build/pack_tb/Vpack_tb" +case=tight_bound_spread +wait=90
must_fail "$build/pack_take_late_data.log" \
  "$build/pack_tb/Vpack_tb" +case=tight_bound_spread +wait=90 +verilator+error+limit+1000000
grep -q "word [0-9a-f]*, sent [0-9a-f]*" "$build/pack_take_late_data.log" \
  || { echo "unit: the late take failed without a wrong word, see $build/pack_take_late_data.log" >&2; exit 1; }
passed=$((passed + 1))

# STORE BENCH
# Every start position of three channels, filled to full and drained to empty,
# fetches of every count, read positions at the wrap of the write pointer and
# a slip of every channel, for the first, a middle and the last store.
store_models=("$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for store in 0 3 5; do
  mdir=$build/es_ctrl_tb_$store compile es_ctrl_tb -GSTORE="$store" "${quick[@]}" \
    "$rtl/haramosh_pkg.sv" "$rtl/clk_gate.sv" "$rtl/es_ctrl.sv" "$rtl/sram_es.sv" "${store_models[@]}" "$unit/es_ctrl_tb.sv"
  "$build/es_ctrl_tb_$store/Ves_ctrl_tb" 2>&1 | tee "$build/es_ctrl_$store.log"
  grep -q "es_ctrl_tb PASSED, store $store," "$build/es_ctrl_$store.log"
done

# The first bad case moves the overflow threshold one word down.
mkdir -p "$build/es_ctrl_early"
sed -f "$root/tests/cases/es_ctrl_early_overflow/early_overflow.sed" "$rtl/es_ctrl.sv" >"$build/es_ctrl_early/es_ctrl.sv"
if cmp -s "$rtl/es_ctrl.sv" "$build/es_ctrl_early/es_ctrl.sv"; then
  echo "unit: tests/cases/es_ctrl_early_overflow/early_overflow.sed no longer changes rtl/es_ctrl.sv" >&2
  exit 1
fi
mdir=$build/es_ctrl_early/obj compile es_ctrl_tb "${quick[@]}" \
  "$rtl/haramosh_pkg.sv" "$rtl/clk_gate.sv" "$build/es_ctrl_early/es_ctrl.sv" "$rtl/sram_es.sv" "${store_models[@]}" "$unit/es_ctrl_tb.sv"
must_fail "$build/es_ctrl_early.log" "$build/es_ctrl_early/obj/Ves_ctrl_tb"

# The others must each stop a case of their own: the fetch count taken one
# stage early, a fetch of no bits that reads and sends an event, a read
# address that loses its borrow, and the last store given the port base of
# the middle one, which a build for store 3 cannot see.
bad_store() {
  local name=$1
  local store=$2
  local expression=$3
  mkdir -p "$build/es_ctrl_$name"
  sed "$expression" "$rtl/es_ctrl.sv" >"$build/es_ctrl_$name/es_ctrl.sv"
  if cmp -s "$rtl/es_ctrl.sv" "$build/es_ctrl_$name/es_ctrl.sv"; then
    echo "unit: the bad case $name no longer changes rtl/es_ctrl.sv" >&2
    exit 1
  fi
  mdir=$build/es_ctrl_$name/obj compile es_ctrl_tb -GSTORE="$store" "${quick[@]}" "$rtl/haramosh_pkg.sv" \
    "$rtl/clk_gate.sv" "$build/es_ctrl_$name/es_ctrl.sv" "$rtl/sram_es.sv" "${store_models[@]}" "$unit/es_ctrl_tb.sv"
}

bad_store count_early 3 's/s4_count <= s3_count;/s4_count <= s2_count;/'
must_fire "$build/es_ctrl_count_early.log" "first error: fetch 0 on channel 0, 1 bits from bit 0: fetch of 1 bits shows" \
  "$build/es_ctrl_count_early/obj/Ves_ctrl_tb"
bad_store empty_fetch 3 "s/ & (fetch_count != 4'd0);/;/"
must_fire "$build/es_ctrl_empty_fetch.log" "first error: fetch 2 on channel 0, 0 bits from bit 3: fetch of 0 bits read" \
  "$build/es_ctrl_empty_fetch/obj/Ves_ctrl_tb"
bad_store lost_borrow 3 "s/diff = {1'b0, word} - (WPTR_W + 1)'(distance)/diff = {1'b0, word - WPTR_W'(distance)}/"
must_fire "$build/es_ctrl_lost_borrow.log" "first error: channel 0, write pointer 11 with 192 bits, offset 9, at the point" \
  "$build/es_ctrl_lost_borrow/obj/Ves_ctrl_tb"
bad_store port_base 5 "s|PORT_BASE = 7'((STORE / 2) \* 28)|PORT_BASE = 7'((STORE / 3) * 28)|"
must_fire "$build/es_ctrl_port_base.log" "first error: store 5 channel 0 (channel 58), underflow: slip of channel 30" \
  "$build/es_ctrl_port_base/obj/Ves_ctrl_tb"
passed=$((passed + 1))

# COUNTER BANK SWAP
# Strobes in every cycle around queued counts and slips, and across a V5 row
# of justifications with a slip on every channel. The bad case adds a slip
# that no channel can make, which pushes the swap past its limit.
compile cnt_swap_tb \
  "$rtl/clk_gate.sv" "$rtl/cnt_ctrl.sv" "$rtl/sram_cnt.sv" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$unit/cnt_swap_tb.sv"

"$build/cnt_swap_tb/Vcnt_swap_tb" 2>&1 | tee "$build/cnt_swap.log"
grep -q "cnt_swap_tb PASSED" "$build/cnt_swap.log"

must_fire "$build/cnt_swap_extra_slip.log" "after the strobe, limit" "$build/cnt_swap_tb/Vcnt_swap_tb" +extra_slip
passed=$((passed + 1))

# FRAMER BENCH
# Four M12 streams, each hunt compared bit for bit with the framer model, in
# Verilator and in four states. Every stream runs before the verdict, so that
# a failure shows on all the streams that see it.
framer_seed=${FRAMER_SEED:-1}
streams=$build/ds2_streams
framer_sources=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$rtl/clk_gate.sv")
python3 -m model.m12_streams --seed "$framer_seed" "$streams" | tee "$build/ds2_streams.log"
compile ds2_demux_tb "${framer_sources[@]}" "$rtl/ds2_demux.sv" "$unit/ds2_demux_tb.sv"
printf '%s\n' +define+FUNCTIONAL "${framer_sources[@]}" "$rtl/ds2_demux.sv" "$unit/ds2_demux_tb.sv" \
  >"$build/ds2_demux.f"

failed=()
for stream in random mimic_fixed_c m_spoiled c_errors; do
  log=$build/ds2_demux_$stream.log
  "$build/ds2_demux_tb/Vds2_demux_tb" +stream="$streams/$stream" 2>&1 | tee "$log" || true
  grep -q "ds2_demux_tb PASSED" "$log" || failed+=("$stream")

  log=$build/ds2_demux_${stream}_four_state.log
  "$root/tools/sim.sh" ds2_demux_tb "$build/ds2_demux.f" +stream="$streams/$stream" >"$log" 2>&1 || true
  grep "ds2_demux_tb PASSED\|ds2_demux_tb FAILED" "$log" | sed 's/^/four states: /' || true
  grep -q "ds2_demux_tb PASSED" "$log" || failed+=("$stream in four states")
done
if [ ${#failed[@]} -ne 0 ]; then
  echo "unit: ds2_demux_tb failed on ${failed[*]}" >&2
  exit 1
fi

# The kept candidate must go in frame before the model on the spoiled M bits.
# It runs in four states only, which saves a second Verilator build.
mkdir -p "$build/ds2_m_late"
sed -f "$root/tests/cases/ds2_demux_m_late_kept/m_late_kept.sed" "$rtl/ds2_demux.sv" >"$build/ds2_m_late/ds2_demux.sv"
if cmp -s "$rtl/ds2_demux.sv" "$build/ds2_m_late/ds2_demux.sv"; then
  echo "unit: tests/cases/ds2_demux_m_late_kept/m_late_kept.sed no longer changes rtl/ds2_demux.sv" >&2
  exit 1
fi
printf '%s\n' +define+FUNCTIONAL "${framer_sources[@]}" "$build/ds2_m_late/ds2_demux.sv" "$unit/ds2_demux_tb.sv" \
  >"$build/ds2_m_late/files.f"
must_fail "$build/ds2_m_late.log" \
  "$root/tools/sim.sh" ds2_demux_tb "$build/ds2_m_late/files.f" +stream="$streams/m_spoiled"
grep -q "bits before the model" "$build/ds2_m_late.log" \
  || { echo "unit: the kept candidate failed without an early frame, see $build/ds2_m_late.log" >&2; exit 1; }

# Expectations one bit late must fail, since the bench allows no latency.
python3 -m model.m12_streams --seed "$framer_seed" --stream random --corrupt "$build/ds2_late_expect" >/dev/null
must_fail "$build/ds2_late_expect.log" \
  "$build/ds2_demux_tb/Vds2_demux_tb" +stream="$build/ds2_late_expect/random"
passed=$((passed + 1))

# HOLD BENCH
# Three streams cut by DS3 losses of frame in every state of the frame search,
# some of one or two cycles, with the framer held by ds3_oof and a twin held
# in reset, in Verilator and in four states. After each release the two must
# agree on every cycle and go in frame at the bits of a fresh framer in the
# model.
holds=$build/ds2_holds
python3 -m model.m12_holds --seed "$framer_seed" "$holds" | tee "$build/ds2_holds.log"
compile ds2_hold_tb "${framer_sources[@]}" "$rtl/ds2_demux.sv" "$unit/ds2_hold_tb.sv"
printf '%s\n' +define+FUNCTIONAL "${framer_sources[@]}" "$rtl/ds2_demux.sv" "$unit/ds2_hold_tb.sv" >"$build/ds2_hold.f"

failed=()
for stream in hold_random hold_mimic hold_c_errors; do
  log=$build/ds2_$stream.log
  "$build/ds2_hold_tb/Vds2_hold_tb" +stream="$holds/$stream" 2>&1 | tee "$log" || true
  grep -q "ds2_hold_tb PASSED" "$log" || failed+=("$stream")

  log=$build/ds2_${stream}_four_state.log
  "$root/tools/sim.sh" ds2_hold_tb "$build/ds2_hold.f" +stream="$holds/$stream" >"$log" 2>&1 || true
  grep "ds2_hold_tb PASSED\|ds2_hold_tb FAILED" "$log" | sed 's/^/four states: /' || true
  grep -q "ds2_hold_tb PASSED" "$log" || failed+=("$stream in four states")
done
if [ ${#failed[@]} -ne 0 ]; then
  echo "unit: ds2_hold_tb failed on ${failed[*]}" >&2
  exit 1
fi

# A framer that ignores ds3_oof must go in frame where the twin does not, and
# so must one that keeps its candidate check through the hold. The second
# shows only where the bits dropped match the hold's cycles, since the frame
# counters run on. Both run in four states only.
for bad in ignored tracking_kept; do
  mkdir -p "$build/ds2_hold_$bad"
  sed -f "$root/tests/cases/ds2_hold_$bad/$bad.sed" "$rtl/ds2_demux.sv" >"$build/ds2_hold_$bad/ds2_demux.sv"
  if cmp -s "$rtl/ds2_demux.sv" "$build/ds2_hold_$bad/ds2_demux.sv"; then
    echo "unit: tests/cases/ds2_hold_$bad/$bad.sed no longer changes rtl/ds2_demux.sv" >&2
    exit 1
  fi
  printf '%s\n' +define+FUNCTIONAL "${framer_sources[@]}" "$build/ds2_hold_$bad/ds2_demux.sv" "$unit/ds2_hold_tb.sv" \
    >"$build/ds2_hold_$bad/files.f"
  must_fail "$build/ds2_hold_$bad.log" \
    "$root/tools/sim.sh" ds2_hold_tb "$build/ds2_hold_$bad/files.f" +stream="$holds/hold_random"
  grep -q "oof 0 ds1_valid .*, the twin 1" "$build/ds2_hold_$bad.log" \
    || { echo "unit: the bad case $bad failed without a frame that the twin lacks, see $build/ds2_hold_$bad.log" >&2; exit 1; }
done
passed=$((passed + 1))

# RESET BENCHES
# The add bus outputs and the LOS status and alarm across every reset, each
# bench from zeros and from two random starts. Every run goes before the
# verdict, so that a failure shows on all the starts that see it.
reset_sources=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$rtl/haramosh_pkg.sv" "$rtl/clk_gate.sv"
  "$rtl/clk_mux.sv" "$rtl/rst_sync.sv" "$rtl/sync_2ff.sv" "$rtl/clk_rst.sv")
compile add_if_reset_tb "${reset_sources[@]}" "$rtl/add_if_fifo.sv" "$rtl/add_if.sv" "$unit/add_if_reset_tb.sv"
compile los_reset_tb "${reset_sources[@]}" "$rtl/ds3_rx.sv" "$rtl/regs.sv" "$unit/los_reset_tb.sv"

failed=()
for bench in add_if_reset_tb los_reset_tb; do
  for start in 0 1 2; do
    log=$build/${bench}_$start.log
    random=()
    [ "$start" -eq 0 ] || random=(+verilator+rand+reset+2 +verilator+seed+"$start")
    "$build/$bench/V$bench" "${random[@]}" 2>&1 | tee "$log" | grep -v '^-' || true
    grep -q "$bench PASSED" "$log" || failed+=("$bench from start $start")
  done
done
if [ ${#failed[@]} -ne 0 ]; then
  echo "unit: reset benches failed: ${failed[*]}" >&2
  exit 1
fi

# Outputs cleared by the CLK side of the bus reset must fail the bus bench,
# and a LOS already high at the release of rst_n taken as a rise the LOS bench.
mkdir -p "$build/add_if_clk_side_clear"
sed -f "$root/tests/cases/add_if_clk_side_clear/clk_side_clear.sed" "$rtl/add_if.sv" \
  >"$build/add_if_clk_side_clear/add_if.sv"
if cmp -s "$rtl/add_if.sv" "$build/add_if_clk_side_clear/add_if.sv"; then
  echo "unit: tests/cases/add_if_clk_side_clear/clk_side_clear.sed no longer changes rtl/add_if.sv" >&2
  exit 1
fi
mdir=$build/add_if_clk_side_clear/obj compile add_if_reset_tb "${reset_sources[@]}" "$rtl/add_if_fifo.sv" \
  "$build/add_if_clk_side_clear/add_if.sv" "$unit/add_if_reset_tb.sv"
must_fail "$build/add_if_clk_side_clear.log" "$build/add_if_clk_side_clear/obj/Vadd_if_reset_tb"

mkdir -p "$build/los_high_at_release"
sed -f "$root/tests/cases/los_high_at_release/high_at_release.sed" "$rtl/regs.sv" >"$build/los_high_at_release/regs.sv"
if cmp -s "$rtl/regs.sv" "$build/los_high_at_release/regs.sv"; then
  echo "unit: tests/cases/los_high_at_release/high_at_release.sed no longer changes rtl/regs.sv" >&2
  exit 1
fi
mdir=$build/los_high_at_release/obj compile los_reset_tb "${reset_sources[@]}" "$rtl/ds3_rx.sv" \
  "$build/los_high_at_release/regs.sv" "$unit/los_reset_tb.sv"
must_fail "$build/los_high_at_release.log" "$build/los_high_at_release/obj/Vlos_reset_tb"
passed=$((passed + 2))

# REALIGNMENT BENCH
# The add bus and the mapper with stand-ins for the smoother and the stores:
# a realigning marker at each slot class in each frame phase, two and three
# markers in a superframe, a second realignment in the next frame, bus resets
# after a realignment and refilling channels. Release 1.4 fails every case
# that cuts a phase 0 frame before some V5 request (C-2). The error limit lets
# every case run past a failed assertion, and any assertion fails the block.
compile realign_tb "${reset_sources[@]}" "$rtl/add_if_fifo.sv" "$rtl/add_if.sv" "$rtl/vt_mapper.sv" \
  "$unit/realign_tb.sv" -O3 -MAKEFLAGS OPT_FAST=-O2

"$build/realign_tb/Vrealign_tb" +verilator+error+limit+1000000 >"$build/realign.log" 2>&1 || true
grep "^realign_tb" "$build/realign.log" | grep -v "^realign_tb: case .*, passed$" || true
if ! grep -q "realign_tb PASSED" "$build/realign.log" || grep -q "%Error" "$build/realign.log"; then
  echo "unit: realign_tb failed, see $build/realign.log" >&2
  exit 1
fi

# One decided justification counted with the wrong sign
must_fail "$build/realign_bad_count.log" "$build/realign_tb/Vrealign_tb" +case=p1_s1000 +bad_count
grep -q "sends positive, counted as negative\|sends negative, counted as positive" "$build/realign_bad_count.log" \
  || { echo "unit: the wrong count failed without a count error, see $build/realign_bad_count.log" >&2; exit 1; }
passed=$((passed + 1))

echo "unit: $passed passed, 0 failed"
