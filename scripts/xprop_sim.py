#!/usr/bin/env python3
"""usage: xprop_sim.py [--design design.json | --netlist NETLIST] [--work DIR]"""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MEMORIES = {"u_es0": 2, "u_es1": 2, "u_es2": 2, "u_es3": 2, "u_es4": 2, "u_es5": 2, "u_ph": 2, "u_cnt": 1}
CONTROLS = ["MEN", "WEN", "REN", "BIST_EN"]
CLOCKS = {"CLK_PERIOD": "clk", "RCLK_PERIOD": "ds3_rclk0", "ACLK_PERIOD": "add_aclk", "SCK_PERIOD": "spi_sck"}


def fail(message):
    print(f"xprop: FAIL: {message}")
    sys.exit(1)


def kit_models(memories):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              kit / "sg13g2_io/verilog/sg13g2_io.v"]
    models += [kit / f"sg13g2_sram/verilog/{memory}.v" for memory in sorted(memories)]
    if any("_1P_" in memory for memory in memories):
        models.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in memory for memory in memories):
        models.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    for model in models:
        if not model.is_file():
            fail(f"missing cell model {model}")
    return models


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().removeprefix("usage: "))
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--work", type=Path)
    args = parser.parse_args()
    work = args.work or ROOT / "build" / "checks" / ("xprop_netlist" if args.netlist else "xprop_rtl")

    # DESIGN
    if not args.design.is_file():
        fail(f"no design description at {args.design}")
    design = json.loads(args.design.read_text())
    if design.get("top") != "haramosh":
        fail(f"top is {design.get('top')}, expected haramosh")
    periods = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
    for port in CLOCKS.values():
        if port not in periods:
            fail(f"no period for {port} in {args.design}")

    sources = ["+define+FUNCTIONAL", f"+incdir+{work.resolve()}"]
    if args.netlist:
        if not args.netlist.is_file():
            fail(f"no netlist at {args.netlist}")
        text = args.netlist.read_text()
        memories = set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, flags=re.M))
        sources += [str(model) for model in kit_models(memories)]
        sources.append(str(args.netlist.resolve()))
    else:
        base = args.design.resolve().parent
        files = [base / name for name in design.get("files", [])]
        missing = [str(name) for name in files if not name.is_file()]
        if not files or missing:
            fail(f"design sources missing: {missing or 'none listed'}")
        sources += [str(model) for model in kit_models(design.get("macros", []))]
        sources += [f"+incdir+{base / folder}" for folder in design.get("inc", [])]
        sources += [str(name) for name in files]
    sources.append(str(ROOT / "tests/xprop/xprop_tb.sv"))

    # GENERATED BENCH PARTS
    # The netlist is flat, so its memories are reached under escaped instance names.
    probes, names = [], []
    for memory, ports in MEMORIES.items():
        instance = f"dut.\\u_core.{memory}.u_mem " if args.netlist else f"dut.u_core.{memory}.u_mem"
        for port in "AB"[:ports]:
            for control in CONTROLS:
                probes.append(f"{instance}.{port}_{control}")
                names.append(f"{memory} {port}_{control}")
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "xprop_setup.svh", "w") as out:
        for name, port in CLOCKS.items():
            out.write(f"localparam real {name} = {periods[port]};\n")
        out.write(f"localparam int CONTROLS = {len(probes)};\n")
        out.write(f"localparam string CONTROL_NAMES [CONTROLS] = '{{{', '.join(chr(34) + n + chr(34) for n in names)}}};\n")
        out.write("wire [CONTROLS-1:0] memory_controls;\n")
        for index, probe in enumerate(probes):
            out.write(f"assign memory_controls[{index}] = {probe};\n")
    (work / "sources.f").write_text("\n".join(sources) + "\n")

    # SIMULATION
    start = time.time()
    log = work / "sim.log"
    with open(log, "w") as out:
        run = subprocess.run([str(ROOT / "tools/sim.sh"), "xprop_tb", str((work / "sources.f").resolve())],
                             stdout=out, stderr=subprocess.STDOUT, cwd=work)
    seconds = time.time() - start
    text = log.read_text()
    for line in text.splitlines():
        if re.match(r"(\s*[\d.]+ ns: |after reset|XPROP|ERROR)", line):
            print(line)
    print(f"simulation: {seconds:.0f} s, {len(probes)} memory controls and 13 outputs watched, log {log}")

    if run.returncode != 0 or "XPROP PASS" not in text or "XPROP FAIL" in text:
        if "XPROP" not in text:
            print("\n".join(text.splitlines()[-20:]))
        fail(f"simulation exit {run.returncode}")
    print("xprop: PASS")


if __name__ == "__main__":
    main()
