#!/bin/bash
# Proves a layout netlist equal to the RTL. The checker refuses paths through links and inputs in its own
# folder, so the job runs in the real folder with its inputs one level below.
set -euo pipefail
netlist=$1
work=$(realpath -m "$2")
stages=$(realpath -m "$3")
shift 3
rtl=("$@")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
)

rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"
gatesyn ref --top haramosh -D SYNTHESIS=1 --ignore-assertions \
    $(printf -- '--lib %s ' "${libs[@]}") \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl[@]}"

# The checker takes pad cells as boxes, which would leave scan_en free behind its pad. Both designs get a
# buffer in place of each signal pad, which is the pad's own logic function (p2c = pad, pad = c2p). The
# stages of synthesis, which guide the search, get the same change.
python3 - "$work/in/net.v" "$work/in/ref.v" "$work"/in/stages/*.v <<'PADS'
import re, sys
pins = {"sg13g2_IOPadIn": {"pad": "A", "p2c": "X"}, "sg13g2_IOPadOut16mA": {"c2p": "A", "pad": "X"}}
def as_buffer(match):
    renamed = re.sub(r"\.(\w+)\(", lambda pin: "." + pins[match.group(1)][pin.group(1)] + "(", match.group(3))
    return "sg13g2_buf_1 " + match.group(2) + renamed
for name in sys.argv[1:]:
    text = open(name).read()
    text = re.sub(r"\b(sg13g2_IOPadIn|sg13g2_IOPadOut16mA)(\s+\S+\s*)(\(.*?\);)", as_buffer, text, flags=re.S)
    open(name, "w").write(text)
PADS

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'haramosh'
verilog_design2_top: 'haramosh'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, ds3_rclk0, ds3_rclk1, ds3_rclk2, add_aclk, spi_sck]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 8
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: ${THREADS:-8}
budget_wall_s: 1800
JOB

cd "$work"
eqcheck --config job.yaml
