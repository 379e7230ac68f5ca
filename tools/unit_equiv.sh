#!/bin/bash
# usage: tools/unit_equiv.sh RELEASE WORK CHANGED_MODULES [PATCH]
set -euo pipefail
release=$(git rev-parse --verify "$1^{commit}")
work=$(realpath -m "$2")
boxed=$3
patch=${4:+$(realpath -e "$4")}
threads=${EQUIV_THREADS:-2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
)
lib_list=$(printf "'%s', " "${libs[@]}")
lib_args=$(printf -- '--lib %s ' "${libs[@]}")

# SOURCES
rm -rf "$work"
mkdir -p "$work/release" "$work/new"
git archive "$release" rtl | tar -x -C "$work/release"
cp -r rtl "$work/new/"
if [ -n "$patch" ]; then
    patch -d "$work/new" -p1 --quiet < "$patch"
fi
cd "$work"

# FILES AGAINST THE RELEASE
declared() {
    awk -v kinds=" $1 " 'index(kinds, " " $1 " ") { sub(/[^A-Za-z0-9_].*/, "", $2); print $2 }' "$2"
}

echo "== files against release ${release:0:7}"
for file in new/rtl/*.sv release/rtl/*.sv; do
    name=${file#*/rtl/}
    if [ "${file%%/*}" = release ]; then
        [ -e "new/rtl/$name" ] || printf '%-22s %-24s %s\n' "$name" "-" "gone"
        continue
    fi
    modules=$(declared "module package" "$file" | paste -sd,)
    if [ ! -e "release/rtl/$name" ]; then
        state=new
    elif cmp -s "$file" "release/rtl/$name"; then
        state=unchanged
    else
        state=changed
    fi
    [[ ",$boxed," != *",${name%.sv},"* ]] || state="$state, boxed"
    printf '%-22s %-24s %s\n' "$name" "$modules" "$state"
done

# PROOFS
# The release unit is the reference. The checker takes word-level cells only in the reference, so the new unit
# is written in generic gates right after the bit stage of synthesis, with every register under its name.
sources() {
    echo "$1/rtl/haramosh_pkg.sv" $(ls "$1"/rtl/*.sv | grep -v _pkg.sv)
}

# Registers that equal others are kept too, or the checker finds them without a partner.
gates() {
    local top=$1 out=$2 tree=$3
    shift 3
    gatesyn -e "set_thread_count $threads" \
        "foreach file {${libs[*]}} { read_liberty \$file }" \
        "set_register_policy keep" \
        "set_keep_registers" \
        "set_design_rules -same_polarity" \
        "read_rtl -top $top -define SYNTHESIS=1 -ignore_assertions -boxes_by_parameters $* $(sources "$tree")" \
        "link_design $top" \
        "synthesize -dump blast=$out -stop_after blast"
}

prove() {
    local name=$1 top=$2 tree=$3 params=$4 boxes=$5 clocks=$6
    local dir=$work/proofs/$name options=() read_options=() param box
    mkdir -p "$dir/in"
    [ "$params" = - ] || for param in ${params//,/ }; do
        options+=(-G "$param")
        read_options+=(-parameter "$param")
    done
    [ "$boxes" = - ] || for box in ${boxes//,/ }; do
        options+=(--blackbox "$box")
        read_options+=(-blackbox "$box")
    done

    # References and gates
    gatesyn ref --top "$top" -D SYNTHESIS=1 --ignore-assertions --boxes-by-parameters --threads "$threads" $lib_args \
        "${options[@]}" -o "$dir/in/release.v" --findings "$dir/in/release.findings" $(sources release) \
        > "$dir/release.log" 2>&1 || { tail -20 "$dir/release.log"; return 4; }
    gatesyn ref --top "$top" -D SYNTHESIS=1 --ignore-assertions --boxes-by-parameters --threads "$threads" $lib_args \
        "${options[@]}" -o "$dir/in/new.v" --findings "$dir/in/new.findings" $(sources "$tree") \
        > "$dir/new.log" 2>&1 || { tail -20 "$dir/new.log"; return 4; }
    gates "$top" "$dir/in/new.gates.v" "$tree" "${read_options[@]}" > "$dir/gates.log" 2>&1 \
        || { tail -20 "$dir/gates.log"; return 4; }
    if [ "${BAD_GATE:-}" = "$name" ]; then
        # The bad copy: the last AND gate of the unit becomes an OR.
        local line
        line=$(grep -n '^\s*\\\$_AND_ ' "$dir/in/new.gates.v" | tail -1 | cut -d: -f1)
        [ -n "$line" ] || { echo "no AND gate in $name to change"; return 4; }
        sed -i "${line}s/\\\$_AND_ /\\\$_OR_ /" "$dir/in/new.gates.v"
        sed -n "${line}p" "$dir/in/new.gates.v"
    fi

    # Job file
    {
        echo "input_paths:"
        echo "  - ['in/release.v', 'in/release.v.boxes']"
        echo "  - ['in/new.gates.v', 'in/new.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [${lib_list%, }]"
        # vt_mapper reads past the end of three of its arrays, where the RTL gives x (synthesis warning SV-276).
        # An x of the reference lets any value pass there, which the checker takes only with free registers, so
        # this unit alone is proved in mode replace.
        if [ "$top" = vt_mapper ]; then
            echo "mode: replace"
            echo "golden_x: dont_care"
        else
            echo "registers: paired"
        fi
        echo "coarse_cells: true"
        echo "fine_cells: both"
        [ "$clocks" = - ] || echo "clock: ['$(sed "s/,/', '/g" <<< "$clocks")']"
        echo "control_rule: off"
        echo "report_json: 'report.json'"
        echo "log_file: 'equiv.log'"
        echo "threads: $threads"
        echo "budget_wall_s: 600"
    } > "$dir/job.yaml"

    # Checker run
    local result=0 reference=differs
    (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1) || result=$?
    grep -h 'Verdict' "$dir/run.log" || tail -5 "$dir/run.log"
    cmp -s "$dir/in/release.v" "$dir/in/new.v" && reference=same
    python3 - "$dir/report.json" "$name" "$result" "$reference" >> "$work/results.txt" <<'FIGURES'
import json, sys
path, name, result, reference = sys.argv[1:]
try:
    report = json.load(open(path))
except (OSError, ValueError):
    report = {}
counted = report.get("counted", {})
registers = report.get("registers", {})
unmatched = report.get("diagnosis", {}).get("unmatched")
figures = [report.get("resources", {}).get("wall_s"), counted.get("outputs_compared"),
           counted.get("box_pins_compared"), registers.get("paired"),
           sum(registers["unpaired"]) if "unpaired" in registers else len(unmatched) if unmatched else None,
           reference]
print("%-20s %4s " % (name, result) + " ".join("%8s" % ("-" if value is None else
                                              "%.1f" % value if isinstance(value, float) else value)
                                              for value in figures))
FIGURES
    return $result
}

# Units under the core are proved one by one, at each set of parameters that the core gives them. Units under
# an unchanged unit are proved inside it. The core's proof takes the units of the change as boxes, and a unit
# of the change is not proved alone. The FIFOs of add_if are proved at the widths that the elaborated chip
# gives them, found from its entry registers, and with the clock gate that it gives them.
echo "== chip in generic gates"
gates haramosh "$work/new.gates.v" new > new.gates.log 2>&1 || { tail -20 new.gates.log; exit 4; }
fifo_parameters() {
    local width gated=0
    width=$(grep -oE "u_core\.u_add_if\.$1\.entries\[0\]\[[0-9]+\]" new.gates.v | sort -u | wc -l)
    [ "$width" -gt 0 ] || { echo "no entries of $1 in the chip" >&2; exit 4; }
    ! grep -q "u_core\.u_add_if\.$1\.g_gate\.u_clk_gate" new.gates.v || gated=1
    echo "WIDTH=$width,GATED=$gated"
}
request_fifo=$(fifo_parameters u_request_fifo)
byte_fifo=$(fifo_parameters u_byte_fifo)
echo "request FIFO $request_fifo, byte FIFO $byte_fifo"

# The smoother's queues, at the widths of their entries in the elaborated chip
queue_width() {
    local width pattern
    pattern=$(sed 's/[].[]/\\&/g' <<< "$1")
    width=$(grep -o "$pattern\.entry\[0\]\[[0-9]*\]" new.gates.v | sort -u | wc -l)
    [ "$width" -gt 0 ] || { echo "no entries of $1 in the chip" >&2; exit 4; }
    echo "WIDTH=$width"
}
event_queue=$(queue_width "u_core.u_smoother.g_store[0].u_queue")
decision_queue=$(queue_width "u_core.u_smoother.u_decisions")
echo "event queue $event_queue, decision queue $decision_queue"

units="
haramosh        haramosh       new   -                     haramosh_core  clk,ds3_rclk0,ds3_rclk1,ds3_rclk2,add_aclk,spi_sck
haramosh_core   haramosh_core  new   -                     $boxed      clk,ds3_rclk0,ds3_rclk1,ds3_rclk2,add_aclk,spi_sck
add_if_fifo.req add_if_fifo    new   $request_fifo    -              wr_clk,rd_clk
add_if_fifo.byt add_if_fifo    new   $byte_fifo       -              wr_clk,rd_clk
clk_rst         clk_rst        new   -                     -              clk,rclk[0],rclk[1],rclk[2],aclk,sck
cnt_ctrl        cnt_ctrl       new   -                     -              clk
ds1_pack        ds1_pack       new   -                     -              clk
ds2_demux       ds2_demux      new   -                     -              clk
ds3_framer      ds3_framer     new   -                     -              clk
ds3_rx          ds3_rx         new   -                     -              clk,rclk
es_ctrl.0       es_ctrl        new   STORE=0               -              clk
es_ctrl.1       es_ctrl        new   STORE=1               -              clk
es_ctrl.2       es_ctrl        new   STORE=2               -              clk
es_ctrl.3       es_ctrl        new   STORE=3               -              clk
es_ctrl.4       es_ctrl        new   STORE=4               -              clk
es_ctrl.5       es_ctrl        new   STORE=5               -              clk
mbist_ctrl      mbist_ctrl     new   -                     -              clk
mbist_march.7   mbist_march    new   TWO_PORT=1,MEMORIES=7 -              clk
mbist_march.1s  mbist_march    new   TWO_PORT=0            -              clk
mbist_compare.16  mbist_compare new  WIDTH=16,TWO_PORT=1   -              clk
mbist_compare.32  mbist_compare new  WIDTH=32,TWO_PORT=1   -              clk
mbist_compare.32s mbist_compare new  WIDTH=32,TWO_PORT=0   -              clk
regs            regs           new   -                     -              clk
smoother        smoother       new   -                     -              clk
smoother_queue.ev  smoother_queue new $event_queue   -           clk
smoother_queue.dec smoother_queue new $decision_queue -          clk
smoother_update smoother_update new  -                     -              -
ds1_pack_queue  ds1_pack_queue new   -                     -              clk
vt_mapper       vt_mapper      new   -                     -              clk
add_if          add_if         new   -                     -              clk,aclk
spi_slave       spi_slave      new   -                     -              sck
sram_cnt        sram_cnt       new   -                     -              clk
sram_es         sram_es        new   -                     -              clk
sram_ph         sram_ph        new   -                     -              clk
test_ctrl       test_ctrl      new   -                     -              -
"
printf '%-20s %4s %8s %8s %8s %8s %8s %8s\n' unit exit seconds outputs pins paired unpaired ref > results.txt
status=0
passed=()
bad_unit=
while read -r name top tree params boxes clocks; do
    [ -n "$name" ] || continue
    if [[ ",$boxed," == *",$top,"* ]]; then
        echo "== $name: in the change, boxed"
        continue
    fi
    [ -n "$bad_unit" ] || [ "$top" = haramosh ] || [ "$top" = haramosh_core ] \
        || ! cmp -s "new/rtl/$top.sv" "release/rtl/$top.sv" || bad_unit="$name $top $params $clocks"
    echo "== $name"
    if prove "$name" "$top" "$tree" "$params" "$boxes" "$clocks"; then
        passed+=("proofs/$name/in/release.findings")
    else
        status=1
    fi
done <<< "$units"

echo "== bad case"
[ -n "$bad_unit" ] || { echo "no unchanged unit for the bad case"; exit 4; }
read -r bad_name bad_top bad_params bad_clocks <<< "$bad_unit"
echo "one gate of $bad_name changed"
bad=0
BAD_GATE=bad.$bad_name prove "bad.$bad_name" "$bad_top" new "$bad_params" - "$bad_clocks" || bad=$?
named=0
python3 - "proofs/bad.$bad_name/report.json" <<'DIFFERENCES' || named=$?
import json, sys
report = json.load(open(sys.argv[1]))
differences = report["comparison"]["differences"]
for difference in differences:
    print("differs: %s (golden %s) after %d frames" % (difference["candidate"], difference["golden"],
                                                       difference["frames"]))
failing = report["diagnosis"]["failing"]
for point in failing[:4]:
    print("differs: %s (golden %s)" % (point["candidate"], point["golden"]))
print("register inputs named: %d" % len(failing))
sys.exit(0 if differences or failing else 1)
DIFFERENCES
if [ "$bad" -ne 1 ] || [ "$named" -ne 0 ]; then
    echo "the bad case ended in exit $bad, not 1 with a difference named"
    status=1
fi

# COVERAGE
# Every module of an unchanged file must be built in a proof that passed, not only as a box.
echo "== modules of unchanged files not built in any proof"
missing=0
# spare_flops has no output, so no proof can compare it, and its registers pair by name in every netlist proof.
for file in release/rtl/*.sv; do
    cmp -s "$file" "new/rtl/${file##*/}" || continue
    for module in $(declared module "$file"); do
        [[ ",$boxed,spare_flops," != *",$module,"* ]] || continue
        if ! grep -qx "module $module" /dev/null "${passed[@]}"; then
            echo "$module"
            missing=1
        fi
    done
done
[ "$missing" -eq 0 ] || status=1

# REGISTERS
# Both chips in generic gates, with every register kept.
echo "== registers"
gates haramosh "$work/release.gates.v" release > release.gates.log 2>&1 || { tail -20 release.gates.log; exit 4; }
for tree in release new; do
    grep -oE '^\s*\\\$_(S?DFF|DLATCH|ALDFF)\w*\s+\S+' "$tree.gates.v" | awk '{print $2}' \
        | sed -E 's/^\\//; s/\$_\w+_$//' | sort > "$tree.registers"
    echo "$tree: $(wc -l < "$tree.registers") register bits"
done
comm -13 release.registers new.registers > added.registers
comm -23 release.registers new.registers > removed.registers
echo "only in the new RTL: $(wc -l < added.registers)"
sed 's/\[[0-9]*\]$//' added.registers | sort | uniq -c
echo "only in the release: $(wc -l < removed.registers)"
sed 's/\[[0-9]*\]$//' removed.registers | sort | uniq -c

echo "== results"
cat results.txt
exit $status
