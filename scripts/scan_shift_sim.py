#!/usr/bin/env python3
"""usage: scan_shift_sim.py NETLIST CHAINS_RPT [--work DIR]"""
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCAN_IN = ["ds3_rdata0", "ds3_rdata1", "ds3_rdata2", "ds3_los0", "ds3_los1", "ds3_los2", "spi_csn", "spi_mosi"]
FLOP = re.compile(r"sg13g2_(s?df|dl[hl])\w*")


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no chain report at {path}")
    chains = []
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+) length (\d+) in (\S+) out (\S+)$", line)
        if header:
            chains.append({"index": int(header[1]), "length": int(header[2]), "in": header[3], "out": header[4],
                           "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
        elif line.strip():
            fail(f"unreadable line in {path}: {line}")

    if [chain["index"] for chain in chains] != list(range(8)):
        fail(f"{path} lists chains {[chain['index'] for chain in chains]}, expected 0 to 7")
    for chain, pad in zip(chains, SCAN_IN):
        index = chain["index"]
        if chain["in"] != f"u_pad_{pad}" or chain["out"] != f"add_data[{index}]":
            fail(f"chain {index} runs from {chain['in']} to {chain['out']}, expected u_pad_{pad} to add_data[{index}]")
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} has length {chain['length']} but lists {len(chain['flops'])} flops")
    return chains


def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist at {path}")
    text = re.sub(r"//.*", "", path.read_text())
    masters = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, flags=re.M):
        if master not in ("module", "input", "output", "inout", "wire"):
            masters[name.lstrip("\\")] = master
    if not masters:
        fail(f"no cells in {path}")
    return masters


def kit_models(masters):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              kit / "sg13g2_io/verilog/sg13g2_io.v"]
    memories = sorted({master for master in masters.values() if master.startswith("RM_IHPSG13_")})
    for memory in memories:
        models.append(kit / f"sg13g2_sram/verilog/{memory}.v")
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
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    masters = read_netlist(args.netlist)

    # MEMBERSHIP
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        fail("a flop is listed twice in the chain report")
    for flop in listed:
        if not masters.get(flop, "").startswith("sg13g2_sdf"):
            fail(f"{flop} from the chain report is no scan flop of the netlist ({masters.get(flop, 'missing')})")
    missing = sorted(set(name for name, master in masters.items() if FLOP.fullmatch(master)) - set(listed))
    if missing:
        fail(f"{len(missing)} flops are on no chain, first {missing[0]}")

    # GENERATED BENCH PARTS
    args.work.mkdir(parents=True, exist_ok=True)
    lengths = [chain["length"] for chain in chains]
    with open(args.work / "scan_chains.svh", "w") as out:
        out.write(f"localparam int LENGTH [8] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
    with open(args.work / "scan_probes.svh", "w") as out:
        out.write("task automatic read_flops();\n")
        for chain in chains:
            for place, flop in enumerate(chain["flops"], start=1):
                out.write(f"    flop_q[{chain['index']}][{place}] = dut.\\{flop} .Q;\n")
                out.write(f"    flop_clock[{chain['index']}][{place}] = dut.\\{flop} .CLK;\n")
        out.write("endtask\n")

    sources = ["+define+FUNCTIONAL", f"+incdir+{args.work.resolve()}"]
    sources += [str(model) for model in kit_models(masters)]
    sources += [str(args.netlist.resolve()), str(ROOT / "tests/scan/scan_shift_tb.sv")]
    (args.work / "sources.f").write_text("\n".join(sources) + "\n")

    # SIMULATION
    start = time.time()
    log = args.work / "sim.log"
    with open(log, "w") as out:
        run = subprocess.run([str(ROOT / "tools/sim.sh"), "scan_shift_tb", str((args.work / "sources.f").resolve())],
                             stdout=out, stderr=subprocess.STDOUT, cwd=args.work)
    seconds = time.time() - start

    names = {(chain["index"], place): flop for chain in chains for place, flop in enumerate(chain["flops"], start=1)}
    text = log.read_text()
    for line in text.splitlines():
        if re.match(r"(chain \d+|SCAN SHIFT|ERROR)", line):
            place = re.match(r"chain (\d+) flop (\d+)", line)
            if place:
                line += f"  ({names.get((int(place[1]), int(place[2])), '?')})"
            print(line)
    print(f"simulation: {seconds:.0f} s, log {log}")

    if run.returncode != 0 or "SCAN SHIFT PASS" not in text or "SCAN SHIFT FAIL" in text:
        if "SCAN SHIFT" not in text:
            print("\n".join(text.splitlines()[-20:]))
        fail(f"simulation exit {run.returncode}")
    print("scan shift: PASS")


if __name__ == "__main__":
    main()
