#!/usr/bin/env python3
"""usage: bench_sim.py [--design design.json] [--work DIR] [--expect-fail] [PLUSARGS ...]"""
import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The sign-off bench may not bind into the design, so the bound checkers run here only.
CHECKERS = ["tb/mapper_bounds.sv"]


def fail(message):
    print(f"bench_sim: FAIL: {message}")
    sys.exit(1)


def kit_models(memories):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              kit / "sg13g2_io/verilog/sg13g2_io.v"]
    models += [kit / f"sg13g2_sram/verilog/{memory}.v" for memory in sorted(memories)]
    models.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    models.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    for model in models:
        if not model.is_file():
            fail(f"missing cell model {model}")
    return models


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().removeprefix("usage: "))
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "bench")
    parser.add_argument("--expect-fail", action="store_true", help="the run must end in BENCH FAIL")
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    # SOURCES
    if not args.design.is_file():
        fail(f"no design description at {args.design}")
    design = json.loads(args.design.read_text())
    bench = design.get("bench") or {}
    base = args.design.resolve().parent
    files = [base / name for name in design.get("files", []) + bench.get("files", [])]
    checkers = [ROOT / name for name in CHECKERS]
    missing = [str(name) for name in files + checkers if not name.is_file()]
    if not files or missing:
        fail(f"sources missing: {missing or 'none listed'}")

    # The checkers go in front of the bench top, after the design.
    top_file = base / bench["files"][-1]
    sources = ["+define+FUNCTIONAL"] + [str(model) for model in kit_models(design.get("macros", []))]
    sources += [f"+incdir+{base / folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    sources += [str(name) for name in files if name != top_file] + [str(name) for name in checkers]
    sources.append(str(top_file))
    args.work.mkdir(parents=True, exist_ok=True)
    file_list = args.work / "bench.f"
    file_list.write_text("\n".join(sources) + "\n")

    period = design["clocks"][0]["period_ns"]
    runs = [" ".join(args.plusargs)] if args.plusargs else bench.get("plusargs", [])
    if not runs:
        fail("no run given and none in design.json")

    # RUNS
    passed = 0
    failed = 0
    for run in runs:
        name = run.replace("+", "").replace(" ", ",")
        log = args.work / f"run.{name}.log"
        command = [str(ROOT / "tools/sim.sh"), bench["top"], str(file_list)] + run.split() + [f"+period_ns={period}"]
        start = time.time()
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=base, stdout=output, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
        verdict_pass = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
        verdict_fail = any(line.startswith("BENCH FAIL") for line in lines)
        for line in lines:
            if line.startswith("FIGURE "):
                print(f"  {name}: {line}")
        if args.expect_fail:
            good = verdict_fail
        else:
            good = verdict_pass
        print(f"{'PASS' if good else 'FAIL'}  {name:36s} {seconds:6.1f} s  {log}")
        if good:
            passed += 1
        else:
            failed += 1
            for line in lines[-15:]:
                print(f"    {line}")

    print(f"bench: {passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
