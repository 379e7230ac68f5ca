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

# CORE WITHOUT ITS SPARES
# The spare registers are the only change to the core. Without them the copy must match the release text.
echo "== core without u_spares"
mkdir -p core
cp -r new/rtl core/
sed '/^  \/\/ SPARE REGISTERS$/,/^  );$/d' new/rtl/haramosh_core.sv | cat -s > core/rtl/haramosh_core.sv
diff new/rtl/haramosh_core.sv core/rtl/haramosh_core.sv || true
if ! cmp release/rtl/haramosh_core.sv core/rtl/haramosh_core.sv; then
    echo "the core without u_spares differs from the release"
    exit 1
fi

# BAD CASE
# One AND of the SPI slave becomes an OR.
mkdir -p bad
cp -r new/rtl bad/
sed -i 's/(bit_count == READ_ISSUE) & shift\[14\]/(bit_count == READ_ISSUE) | shift[14]/' bad/rtl/spi_slave.sv
if cmp -s new/rtl/spi_slave.sv bad/rtl/spi_slave.sv; then
    echo "the bad case changed nothing"
    exit 1
fi
diff new/rtl/spi_slave.sv bad/rtl/spi_slave.sv || true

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
        "read_rtl -top $top -define SYNTHESIS=1 -ignore_assertions $* $(sources "$tree")" \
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
    gatesyn ref --top "$top" -D SYNTHESIS=1 --ignore-assertions --threads "$threads" $lib_args "${options[@]}" \
        -o "$dir/in/release.v" --findings "$dir/in/release.findings" $(sources release) \
        > "$dir/release.log" 2>&1 || { tail -20 "$dir/release.log"; return 4; }
    gatesyn ref --top "$top" -D SYNTHESIS=1 --ignore-assertions --threads "$threads" $lib_args "${options[@]}" \
        -o "$dir/in/new.v" --findings "$dir/in/new.findings" $(sources "$tree") \
        > "$dir/new.log" 2>&1 || { tail -20 "$dir/new.log"; return 4; }
    gates "$top" "$dir/in/new.gates.v" "$tree" "${read_options[@]}" > "$dir/gates.log" 2>&1 \
        || { tail -20 "$dir/gates.log"; return 4; }

    # Job file
    {
        echo "input_paths:"
        echo "  - ['in/release.v', 'in/release.v.boxes']"
        echo "  - ['in/new.gates.v', 'in/new.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [${lib_list%, }]"
        echo "registers: paired"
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
# an unchanged unit are proved inside it. The core's proof takes the units of the functional change as boxes,
# and the FIFOs of add_if, whose text is unchanged, are proved at the widths that the changed add_if gives them.
units="
haramosh        haramosh       new   -                     haramosh_core  clk,ds3_rclk0,ds3_rclk1,ds3_rclk2,add_aclk,spi_sck
haramosh_core   haramosh_core  core  -                     $boxed      clk,ds3_rclk0,ds3_rclk1,ds3_rclk2,add_aclk,spi_sck
add_if_fifo.20  add_if_fifo    new   WIDTH=20,GATED=0      -              wr_clk,rd_clk
add_if_fifo.29  add_if_fifo    new   WIDTH=29,GATED=1      -              wr_clk,rd_clk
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
mbist_march.16  mbist_march    new   WIDTH=16,TWO_PORT=1   -              clk
mbist_march.32  mbist_march    new   WIDTH=32,TWO_PORT=1   -              clk
mbist_march.32s mbist_march    new   WIDTH=32,TWO_PORT=0   -              clk
regs            regs           new   -                     -              clk
smoother        smoother       new   -                     -              clk
spi_slave       spi_slave      new   -                     -              sck
sram_cnt        sram_cnt       new   -                     -              clk
sram_es         sram_es        new   -                     -              clk
sram_ph         sram_ph        new   -                     -              clk
test_ctrl       test_ctrl      new   -                     -              -
"
printf '%-20s %4s %8s %8s %8s %8s %8s %8s\n' unit exit seconds outputs pins paired unpaired ref > results.txt
status=0
passed=()
while read -r name top tree params boxes clocks; do
    [ -n "$name" ] || continue
    echo "== $name"
    if prove "$name" "$top" "$tree" "$params" "$boxes" "$clocks"; then
        passed+=("proofs/$name/in/release.findings")
    else
        status=1
    fi
done <<< "$units"

echo "== bad case"
bad=0
prove bad.spi_slave spi_slave bad - - sck || bad=$?
named=0
python3 - proofs/bad.spi_slave/report.json <<'DIFFERENCES' || named=$?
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
sys.exit(0 if differences else 1)
DIFFERENCES
if [ "$bad" -ne 1 ] || [ "$named" -ne 0 ]; then
    echo "the bad case ended in exit $bad, not 1 with a difference named"
    status=1
fi

# COVERAGE
# Every module of an unchanged file must be built in a proof that passed, not only as a box.
echo "== modules of unchanged files not built in any proof"
missing=0
for file in release/rtl/*.sv; do
    cmp -s "$file" "new/rtl/${file##*/}" || continue
    for module in $(declared module "$file"); do
        [[ ",$boxed," != *",$module,"* ]] || continue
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
for tree in release new; do
    gates haramosh "$work/$tree.gates.v" "$tree" > "$tree.gates.log" 2>&1 || { tail -20 "$tree.gates.log"; exit 4; }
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
