#!/usr/bin/env python3
"""usage: enable_duty.py [--rev REV] [--candidates] [--work DIR] [--table FILE] [PLUSARGS ...]"""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Register groups of release 1.1 that hold their value under an enable, with the enable as the RTL writes it
# and the flops that each enable bit loads. Each row is bound into every instance of its module.
CANDIDATES = [
    ("smoother_queue", "entries", 8, "push && write_ptr == 3'd{i}", None),
    ("es_ctrl", "channel state", 14,
     "(w_accept && wr_chan == 4'd{i}) || (f_live && fetch_chan == 4'd{i})", 13),
    ("es_ctrl", "write pointer", 14, "w_accept && wr_chan == 4'd{i}", 4),
    ("es_ctrl", "event", 1, "sweep_push || f_event || held_valid || w_accept", 15),
    ("es_ctrl", "held write", 1, "w_accept", 38),
    ("es_ctrl", "slip offer", 1, "!slip_valid && slip_pending != '0", 4),
    ("add_if_fifo", "entries", 8, "wr_en && !wr_full && wr_binary[2:0] == 3'd{i}", None),
    ("add_if", "request", 1, "request_pop", 18),
    ("vt_mapper", "request", 1, "req_valid", 18),
    ("vt_mapper", "row thresholds", 1, "stage_valid[1]", 8),
    ("vt_mapper", "row and column", 1, "stage_valid[2]", 13),
    ("vt_mapper", "column decode", 1, "stage_valid[3]", 11),
    ("vt_mapper", "channel", 1, "stage_valid[4]", 36),
    ("vt_mapper", "byte plan", 1, "stage_valid[5]", 29),
    ("vt_mapper", "late slot", 1, "stage_valid[8]", 12),
    ("vt_mapper", "late plan", 1, "stage_valid[9]", 28),
    ("vt_mapper", "fetched bits", 1, "stage_valid[11]", 10),
    ("vt_mapper", "byte out", 1, "stage_valid[12]", 22),
    ("vt_mapper", "justification latch", 1, "just_valid", 168),
    ("vt_mapper", "BIP-2 accumulators", 1, "out_valid && late_vt", 168),
    ("vt_mapper", "BIP-2 accumulators by 16 channels", 6, "out_valid && late_vt && late_chan[6:4] == 3'd{i}", None),
    ("vt_mapper", "B3 accumulators", 1, "out_valid && late_spe", 48),
    ("smoother", "answers", 1, "operand_valid && operand_decide", 17),
    ("cnt_ctrl", "stale bits by bank", 2,
     "hold || (state == MODIFY && op_bank == 1'd{i}) || (swap && active_bank != 1'd{i})", 84),
    ("cnt_ctrl", "count queue", 4, "queue_push && queue_tail == 2'd{i}", 9),
    ("cnt_ctrl", "read data", 1,
     "(read_state == RD_WAIT && (read_zero || hold)) || !(read_state inside {RD_IDLE, RD_WAIT, RD_ISSUED, RD_CAPTURE})",
     32),
    ("regs", "command", 1, "toggle_sync != toggle_seen", 48),
    ("regs", "read data", 1, "(cmd_valid && cmd_read && !count_hit) || cnt_rd_ack", 32),
]

# Clocks of the probed modules, where the port is not clk
PROBE_CLOCKS = {"add_if_fifo": "wr_clk"}


def fail(message):
    print(f"enable_duty: FAIL: {message}")
    sys.exit(1)


def kit_models(memories):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
    models += [kit / f"sg13g2_sram/verilog/{memory}.v" for memory in sorted(memories)]
    models.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    models.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    for model in models:
        if not model.is_file():
            fail(f"missing cell model {model}")
    return models


# The kit's pad models drive their pad pin, which Verilator refuses on an input port.
PAD_MODELS = """\
module sg13g2_IOPadIn (output wire p2c, input wire pad); assign p2c = pad; endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p); assign pad = c2p; endmodule
module sg13g2_IOPadVdd; endmodule
module sg13g2_IOPadVss; endmodule
module sg13g2_IOPadIOVdd; endmodule
module sg13g2_IOPadIOVss; endmodule
"""


def probe_source(candidates):
    lines = [
        "`timescale 1ns/1ps",
        PAD_MODELS,
        "module duty_probe #(parameter string GROUP = \"\", parameter int WIDTH = 1, parameter int FLOPS = 0) (",
        "  input logic             clk,",
        "  input logic [WIDTH-1:0] en",
        ");",
        "  longint cycles = 0;",
        "  longint high [WIDTH];",
        "  initial foreach (high[i]) high[i] = 0;",
        "  always @(posedge clk) begin",
        "    cycles++;",
        "    foreach (high[i]) if (en[i] === 1'b1) high[i]++;",
        "  end",
        "  final foreach (high[i]) $display(\"DUTY|%m|%s|%0d|%0d|%0d|%0d|%0.1f\", GROUP, i, FLOPS, cycles, high[i], $realtime / 1000.0);",
        "endmodule",
        "",
        "bind clk_gate duty_probe #(.GROUP(\"gate\")) u_duty_gate (.clk (clk), .en (en));",
        "bind haramosh_core duty_probe #(.GROUP(\"window\")) u_duty_window (.clk (clk), .en (rst_n));",
    ]
    if candidates:
        for number, (module, group, count, expression, flops) in enumerate(CANDIDATES):
            bits = ", ".join("(" + expression.replace("{i}", str(i)) + ")" for i in reversed(range(count)))
            clock = PROBE_CLOCKS.get(module, "clk")
            lines.append(f"bind {module} duty_probe #(.GROUP(\"{group}\"), .WIDTH({count}), .FLOPS({flops or 0})) "
                         f"u_duty_{number} (.clk ({clock}), .en ({{{bits}}}));")
    return "\n".join(lines) + "\n"


def rtl_sources(design, rev, work):
    if rev is None:
        return [ROOT / name for name in design["files"]]
    tree = work / "rtl"
    tree.mkdir(parents=True, exist_ok=True)
    names = design["files"]
    for name in names:
        text = subprocess.run(["git", "show", f"{rev}:{name}"], cwd=ROOT, capture_output=True, text=True)
        if text.returncode != 0:
            fail(f"{name} not in {rev}: {text.stderr.strip()}")
        (tree / Path(name).name).write_text(text.stdout)
    return [tree / Path(name).name for name in names]


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().removeprefix("usage: "))
    parser.add_argument("--rev", help="take the RTL from this commit instead of the work tree")
    parser.add_argument("--candidates", action="store_true", help="also probe the enables of the 1.1 register groups")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "enable_duty")
    parser.add_argument("--table", type=Path, help="write the table here as well")
    parser.add_argument("plusargs", nargs="*", default=["+test=workload"])
    args = parser.parse_args()

    # SOURCES
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    args.work.mkdir(parents=True, exist_ok=True)
    probes = args.work / "duty_probe.sv"
    probes.write_text(probe_source(args.candidates))
    rtl = rtl_sources(design, args.rev, args.work)
    files = [str(model) for model in kit_models(design["macros"])] + [str(name) for name in rtl]
    files += [str(ROOT / name) for name in bench["files"]] + [str(probes)]

    # BUILD
    period = design["clocks"][0]["period_ns"]
    obj = args.work / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTITOP", "--x-initial", "unique",
               "--x-assign", "unique", "-j", os.environ.get("THREADS", "4"), "--top-module", bench["top"],
               "-Mdir", str(obj), "-o", "bench"] + files
    start = time.time()
    with open(args.work / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"bench build failed, see {args.work / 'build.log'}")
    print(f"enable_duty: bench built in {time.time() - start:.0f} s")

    # RUN
    run_log = args.work / "run.log"
    start = time.time()
    with open(run_log, "w") as log:
        subprocess.run([str(obj / "bench")] + args.plusargs + [f"+period_ns={period}"], cwd=ROOT, stdout=log,
                       stderr=subprocess.STDOUT)
    lines = run_log.read_text(errors="replace").splitlines()
    if not any(line.strip() == "BENCH PASS" for line in lines):
        fail(f"the run did not pass, see {run_log}")
    print(f"enable_duty: run took {time.time() - start:.0f} s")

    # TABLE
    # Rows gather the instances of a generate loop: g_store[3] and g_store[*] are one row.
    rows = defaultdict(list)
    window = None
    for line in lines:
        if not line.startswith("DUTY|"):
            continue
        _, path, group, bit, flops, cycles, high, end = line.split("|")
        path = re.sub(r"\.u_duty_\w+(\..*)?$", "", path.removeprefix(f"{bench['top']}.dut."))
        if int(cycles) == 0:
            fail(f"no clock at {path}")
        if group == "window":
            window = (int(cycles), int(high), float(end))
            continue
        key = (re.sub(r"\[\d+\]", "[*]", path), group)
        rows[key].append((int(high) / int(cycles), int(flops)))
    if not rows or window is None:
        fail("the run printed no duty")

    cycles, out_of_reset, end = window
    table = [f"run {' '.join(args.plusargs)}, RTL {args.rev or 'work tree'}: the whole run, {cycles} clk cycles "
             f"in {end:.1f} us ({out_of_reset} of them with the core out of reset), duty in cycles of each "
             f"register's own clock",
             f"{'instance':72s} {'enable':34s} {'bits':>5s} {'flops':>6s} {'mean':>8s} {'max':>8s}"]
    for (path, group), values in sorted(rows.items()):
        duties = [duty for duty, _ in values]
        flops = sum(flops for _, flops in values)
        table.append(f"{path:72s} {group:34s} {len(values):5d} {flops if flops else '-':>6} "
                     f"{sum(duties) / len(duties):8.5f} {max(duties):8.5f}")
    print("\n".join(table))
    if args.table:
        args.table.write_text("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
