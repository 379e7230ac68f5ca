#!/bin/bash
# Proves a layout netlist equal to the RTL in two steps: the synthesis netlist against the RTL, then the layout
# netlist against the synthesis netlist, register by register. Both must pass. The checker refuses paths
# through links and inputs in its own folder, so each job runs in a real folder with its inputs one level below.
set -euo pipefail
layout=$(realpath -e "$1")
work=$(realpath -m "$2")
stages=$(realpath -e "$3")
shift 3
synth=$(realpath -e "$(dirname "$stages")/haramosh.v")
rtl=()
for file in "$@"; do
    rtl+=("$(realpath -e "$file")")
done
threads=${EQUIV_THREADS:-4}
steps=${EQUIV_STEPS:-layout rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
)
lib_list=$(printf "'%s', " "${libs[@]}")

# INPUTS
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"
gatesyn ref --top haramosh -D SYNTHESIS=1 --ignore-assertions --threads "$threads" \
    $(printf -- '--lib %s ' "${libs[@]}") \
    -o "$work/rtl/in/ref.v" --findings "$work/rtl/in/findings.txt" "${rtl[@]}" > "$work/rtl/ref.log" 2>&1 \
    || { tail -20 "$work/rtl/ref.log"; exit 4; }
cp "$synth" "$work/rtl/in/net.v"
cp -r "$stages" "$work/rtl/in/stages"
cp "$synth" "$work/layout/in/synth.v"
cp "$layout" "$work/layout/in/layout.v"

# PADS AS BUFFERS
# The checker takes pad cells as boxes, which would leave scan_en free behind its pad. Every design gets a
# buffer in place of each signal pad, which is the pad's own logic function (p2c = pad, pad = c2p).
python3 - "$work"/rtl/in/ref.v "$work"/rtl/in/net.v "$work"/rtl/in/stages/*.v "$work"/layout/in/*.v <<'PADS'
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

# PRESET REGISTERS OF THE REFERENCE
# The kit has no plain flop with a set, so synthesis builds each preset register as a reset flop that holds
# the complement. The reference gets the same change (reset value, input and output inverted) so that the
# checker pairs these registers by name. Readers of the register see the true value through an inverter.
python3 - "$work/rtl/in/ref.v" <<'PRESETS'
import re, sys

name = sys.argv[1]
text = open(name).read()
cell_re = re.compile(r"\\\$adff\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);", re.S)
word = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*")

def escaped(net, suffix):
    return (net if net.startswith("\\") else "\\" + net) + suffix + " "

flipped = {}
for match in cell_re.finditer(text):
    value = re.search(r"\.ARST_VALUE\((\d+)'h(\w+)\)", match.group(1))
    if not value or int(value.group(2), 16) == 0:
        continue
    q = re.search(r"\.Q\((.*?)\)\s*$", match.group(3), re.S).group(1).strip()
    if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", q):
        sys.exit("preset register output is not a whole net: " + q)
    flipped[match.group(2)] = (q, int(value.group(1)), int(value.group(2), 16))
nets = {q for q, _, _ in flipped.values()}

start = text.index(";", text.index("module")) + 1
lines = []
for line in text[start:].split("\n"):
    declared = re.match(r"\s*(wire|reg)\s+(\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", line)
    if declared and declared.group(3) in nets:
        width = declared.group(2) or ""
        lines.append("  wire %s%s ;" % (width, declared.group(3)))
        lines.append("  wire %s%s;" % (width, escaped(declared.group(3), "$true")))
        lines.append("  wire %s%s;" % (width, escaped(declared.group(3), "$flip")))
        continue
    lines.append(word.sub(lambda token: escaped(token.group(0).rstrip(), "$true")
                          if token.group(0).rstrip() in nets else token.group(0), line))
text = text[:start] + "\n".join(lines)

cells = []
def flip(match):
    if match.group(2) not in flipped:
        return match.group(0)
    q, width, mask = flipped[match.group(2)]
    params = re.sub(r"\.ARST_VALUE\([^)]*\)", ".ARST_VALUE(%d'h0)" % width, match.group(1))
    pins = match.group(3)
    data = re.search(r"\.D\((.*?)\),\s*\.Q", pins, re.S).group(1)
    pins = pins.replace(".D(%s)" % data, ".D(%s)" % escaped(q, "$flip"), 1)
    pins = pins.replace(".Q(%s)" % escaped(q, "$true"), ".Q(%s)" % escaped(q, ""), 1)
    for pin, source, sink in (("q", escaped(q, ""), escaped(q, "$true")), ("d", data, escaped(q, "$flip"))):
        cells.append("  \\$xor  #(.A_SIGNED(32'd0), .A_WIDTH(32'd%d), .B_SIGNED(32'd0), .B_WIDTH(32'd%d), "
                     ".Y_WIDTH(32'd%d)) \\preset_%s_%s (.A(%s), .B(%d'h%x), .Y(%s));"
                     % (width, width, width, pin, match.group(2).lstrip("\\").strip(), source, width, mask, sink))
    return "\\$adff  #(%s) %s (%s);" % (params, match.group(2), pins)
text = cell_re.sub(flip, text)
if len(cells) != 2 * len(flipped):
    sys.exit("not every preset register was rewritten")
text = text.replace("endmodule", "\n".join(cells) + "\nendmodule", 1)
open(name, "w").write(text)
print("preset registers inverted in the reference:", len(flipped))
PRESETS

# JOBS
clocks="[clk, ds3_rclk0, ds3_rclk1, ds3_rclk2, add_aclk, spi_sck]"

# The RTL reads an array past its end (u_mapper.chan_just), which the reference gives as x. The checker
# takes such an x as any value only with free registers, so this step starts from reset in mode replace.
cat > "$work/rtl/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'haramosh'
verilog_design2_top: 'haramosh'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $clocks
control_rule: off
reset: {rst_n: 0}
reset_cycles: 8
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: 240
JOB

# Scan muxes, the stitched chains and the scan-out muxes are held in functional mode. The clock tree stage
# copies clock gates, so a routed netlist is compared with cloned_gates: allow (EQUIV_ROUTED=1), under which
# the copies of one gate are taken to power up alike.
cloned=""
[ "${EQUIV_ROUTED:-0}" = 1 ] && cloned="cloned_gates: allow"
cat > "$work/layout/job.yaml" <<JOB
input_paths: ['in/synth.v', 'in/layout.v']
verilog_design1_top: 'haramosh'
verilog_design2_top: 'haramosh'
liberty_files: [${lib_list%, }]
registers: paired
clock: $clocks
control_rule: off
constants: {scan_en: 0}
$cloned
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: 120
JOB

# RUNS
# The cheap step runs first. Only exit 0 is a proof, and no answer counts as a failure.
status=0
for step in $steps; do
    result=0
    (cd "$work/$step" && eqcheck --config job.yaml > run.log 2>&1) || result=$?
    grep -h 'Verdict' "$work/$step/run.log" || tail -5 "$work/$step/run.log"
    echo "$step: exit $result"
    [ "$result" -eq 0 ] || status=1
done
exit $status
