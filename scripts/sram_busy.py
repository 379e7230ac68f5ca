#!/usr/bin/env python3
"""Busy cycles and words in use of every SRAM port on a bench run, from a probe bound to the memory wrappers."""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import enable_duty  # noqa: E402

ROOT = enable_duty.ROOT
WINDOW = 1000

# Every functional port of every wrapper, with the probe's connections
PORTS = [
    ("sram_es", "A", "a_men", "a_wen", "a_bist_men", "a_addr"),
    ("sram_es", "B", "b_men", "1'b0", "b_bist_men", "b_addr"),
    ("sram_ph", "A", "a_men", "a_wen", "a_bist_men", "a_addr"),
    ("sram_ph", "B", "b_men", "1'b0", "b_bist_men", "b_addr"),
    ("sram_cnt", "A", "men", "wen", "bist_men", "addr"),
]
INSTANCES = {"sram_es": [f"u_core.u_es{index}" for index in range(6)], "sram_ph": ["u_core.u_ph"],
             "sram_cnt": ["u_core.u_cnt"]}


def fail(message):
    print(f"sram_busy: FAIL: {message}")
    sys.exit(1)


def probe_source():
    lines = [
        "`timescale 1ns/1ps",
        enable_duty.PAD_MODELS,
        "module busy_probe #(parameter string PORT = \"\", parameter int WINDOW = 1000) (",
        "  input logic       clk,",
        "  input logic       rst_n,",
        "  input logic       bist_en,",
        "  input logic       men,",
        "  input logic       wen,",
        "  input logic       bist_men,",
        "  input logic [7:0] addr",
        ");",
        "  longint cycles = 0, busy = 0, writes = 0, bist = 0;",
        "  int     run = 0, longest = 0, in_window = 0, window_max = 0, position = 0;",
        "  bit     ring [WINDOW];",
        "  bit     used [256];",
        "  bit     now;",
        "  always @(posedge clk) if (rst_n === 1'b1) begin",
        "    now = men === 1'b1 && bist_en !== 1'b1;",
        "    cycles++;",
        "    if (now) begin",
        "      busy++;",
        "      if (wen === 1'b1) writes++;",
        "      used[addr] = 1'b1;",
        "      run++;",
        "      if (run > longest) longest = run;",
        "    end else begin",
        "      run = 0;",
        "    end",
        "    if (bist_men === 1'b1 && bist_en === 1'b1) bist++;",
        "    in_window += int'(now) - int'(ring[position]);",
        "    ring[position] = now;",
        "    position = (position + 1) % WINDOW;",
        "    if (cycles >= WINDOW && in_window > window_max) window_max = in_window;",
        "  end",
        "  final begin",
        "    int words = 0;",
        "    foreach (used[i]) words += int'(used[i]);",
        "    $display(\"BUSY|%m|%s|%0d|%0d|%0d|%0d|%0d|%0d|%0d\", PORT, cycles, busy, writes, bist, window_max, "
        "longest, words);",
        "  end",
        "endmodule",
        "",
    ]
    for module, port, men, wen, bist_men, addr in PORTS:
        lines.append(f"bind {module} busy_probe #(.PORT(\"{port}\"), .WINDOW({WINDOW})) u_busy_{port.lower()} "
                     f"(.clk (clk), .rst_n (rst_n), .bist_en (bist_en), .men ({men}), .wen ({wen}), "
                     f".bist_men ({bist_men}), .addr ({addr}));")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "sram_busy")
    parser.add_argument("--table", type=Path, help="write the table here as well")
    parser.add_argument("--log", type=Path, help="read the BUSY lines from this run log instead of running")
    parser.add_argument("plusargs", nargs="*", default=["+test=workload"])
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    run_log = args.log or args.work / "run.log"

    if args.log is None:
        # BUILD
        args.work.mkdir(parents=True, exist_ok=True)
        probes = args.work / "busy_probe.sv"
        probes.write_text(probe_source())
        files = [str(model) for model in enable_duty.kit_models(design["macros"])]
        files += [str(ROOT / name) for name in design["files"]]
        files += [str(ROOT / name) for name in bench["files"]] + [str(probes)]
        obj = args.work / "obj"
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTITOP", "--x-initial", "unique",
                   "--x-assign", "unique", "-j", os.environ.get("THREADS", "4"), "--top-module", bench["top"],
                   "-Mdir", str(obj), "-o", "bench"] + files
        start = time.time()
        with open(args.work / "build.log", "w") as log:
            if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                fail(f"bench build failed, see {args.work / 'build.log'}")
        print(f"sram_busy: bench built in {time.time() - start:.0f} s")

        # RUN
        start = time.time()
        with open(run_log, "w") as log:
            subprocess.run([str(obj / "bench")] + args.plusargs + [f"+period_ns={period}"], cwd=ROOT, stdout=log,
                           stderr=subprocess.STDOUT)
        print(f"sram_busy: run took {time.time() - start:.0f} s")

    if not run_log.is_file():
        fail(f"missing run log {run_log}")
    lines = run_log.read_text(errors="replace").splitlines()
    if not any(line.strip() == "BENCH PASS" for line in lines):
        fail(f"the run did not pass, see {run_log}")

    # TABLE
    rows = {}
    for line in lines:
        if not line.startswith("BUSY|"):
            continue
        fields = line.split("|")
        if len(fields) != 10:
            fail(f"unparsed probe line: {line[:80]}")
        path = fields[1].removeprefix(f"{bench['top']}.dut.").rsplit(".u_busy_", 1)[0]
        try:
            cycles, busy, writes, bist, window_max, longest, words = (int(value) for value in fields[3:])
        except ValueError:
            fail(f"unparsed probe line: {line[:80]}")
        if cycles == 0:
            fail(f"{path} port {fields[2]} saw no cycle out of reset")
        rows[(path, fields[2])] = (cycles, busy, writes, bist, window_max, longest, words)
    expected = [(path, port) for module, port, *_ in PORTS for path in INSTANCES[module]]
    missing = [f"{path} {port}" for path, port in expected if (path, port) not in rows]
    if missing:
        fail(f"no probe line for {', '.join(missing)}")

    table = [f"run {' '.join(args.plusargs)}: functional port cycles with MEN set while BIST_EN is low, out of reset",
             f"{'memory':14s} {'port':4s} {'cycles':>9s} {'busy':>8s} {'writes':>8s} {'per_1000':>9s} "
             f"{'max_' + str(WINDOW):>9s} {'longest':>8s} {'words':>6s} {'bist':>6s}"]
    for path, port in expected:
        cycles, busy, writes, bist, window_max, longest, words = rows[(path, port)]
        table.append(f"{path:14s} {port:4s} {cycles:9d} {busy:8d} {writes:8d} {1000 * busy / cycles:9.2f} "
                     f"{window_max:9d} {longest:8d} {words:6d} {bist:6d}")
    print("\n".join(table))
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
