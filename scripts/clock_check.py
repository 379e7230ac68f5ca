#!/usr/bin/env python3
import argparse
import sys

CLOCKS = ["clk", "rclk0", "rclk1", "rclk2", "aclk", "sck"]
CORNERS = ["slow", "fast"]
TABLES = ["CLOCKS", "SRAM CLOCK PINS", "UNCLOCKED SINKS", "UTILISATION"]


class ReportError(Exception):
    pass


def read_tables(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    lines = text.splitlines()
    if not lines or lines[0] != "CLOCK REPORT" or "END" not in lines:
        raise ReportError(f"{path} is no complete clock report")
    tables = {}
    for block in text.split("\n\n"):
        rows = [line.split() for line in block.strip().splitlines()]
        title = " ".join(rows[0]) if rows else ""
        if title not in TABLES:
            continue
        if len(rows) < 2:
            raise ReportError(f"{title} has no header")
        header = rows[1]
        body = []
        for row in rows[2:]:
            if len(row) != len(header):
                raise ReportError(f"row '{' '.join(row)}' in {title} does not match the header")
            body.append(dict(zip(header, row)))
        tables[title] = body
    for title in TABLES:
        if title not in tables:
            raise ReportError(f"{path} has no {title} table")
    return tables


def number(row, column):
    try:
        return float(row[column])
    except (KeyError, ValueError):
        raise ReportError(f"{column} of {row.get('clock', '?')} at {row.get('corner', '?')} is '{row.get(column)}'")


def check(tables, max_skew_ps):
    failures = []
    clocks = {(row["clock"], row["corner"]): row for row in tables["CLOCKS"]}
    for clock in CLOCKS:
        for corner in CORNERS:
            row = clocks.get((clock, corner))
            if row is None:
                failures.append(f"{clock} at {corner} is missing from the report")
            elif number(row, "sinks") == 0:
                failures.append(f"{clock} has no sinks at {corner}")

    unclocked = {row["corner"]: row for row in tables["UNCLOCKED SINKS"]}
    for corner in CORNERS:
        if corner not in unclocked:
            failures.append(f"no count of unclocked sinks at {corner}")
            continue
        for kind in ("registers", "gates", "srams"):
            if number(unclocked[corner], kind) > 0:
                failures.append(f"{unclocked[corner][kind]} clock pins of {kind} are unclocked at {corner}")

    for corner in CORNERS:
        row = clocks.get(("clk", corner))
        if row is None or number(row, "sinks") == 0:
            continue
        skew_ps = number(row, "register_skew") * 1000.0
        if skew_ps > max_skew_ps:
            failures.append(f"clk register skew at {corner} is {skew_ps:.1f} ps, above {max_skew_ps:g} ps")
    return failures


def picoseconds(value):
    return "-" if value == "-" else f"{float(value) * 1000:.1f}"


def summary(tables):
    lines = [f"{'clock':6} {'corner':6} {'sinks':>6} {'max ns':>7} {'skew ps':>8} {'register skew ps':>17}"]
    for row in tables["CLOCKS"]:
        lines.append(f"{row['clock']:6} {row['corner']:6} {row['sinks']:>6} {row['max']:>7} "
                     f"{picoseconds(row['skew']):>8} {picoseconds(row['register_skew']):>17}")
    utilisation = {row["quantity"]: row["value"] for row in tables["UTILISATION"]}
    lines.append(f"utilisation {float(utilisation['utilisation']):.4f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Check a clock report against the clock tree limits.")
    parser.add_argument("report", help="report written by scripts/clock_report.tcl")
    parser.add_argument("--max-clk-skew-ps", type=float, required=True,
                        help="largest skew allowed over the registers of clk, at every corner")
    args = parser.parse_args()
    try:
        tables = read_tables(args.report)
        failures = check(tables, args.max_clk_skew_ps)
        print(summary(tables))
    except (ReportError, KeyError, ValueError) as error:
        print(f"clock check: FAIL, {error}")
        return 1
    for failure in failures:
        print(f"clock check: {failure}")
    if failures:
        print(f"clock check: FAIL, {args.report}")
        return 1
    print(f"clock check: pass, {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
