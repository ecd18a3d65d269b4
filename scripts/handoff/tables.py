#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def read_tsv(path):
    rows = []
    for line in path.read_text().splitlines():
        if line and not line.startswith("#") and not line.startswith("corner\t"):
            rows.append(line.split("\t"))
    return rows


def budget_table(reports):
    worst = {}
    crossings = {}
    for corner in CORNERS:
        for row in read_tsv(reports / f"budgets_{corner}.tsv"):
            if row[1] == "crossing":
                crossings[(corner, row[2], row[4])] = row[6]
                continue
            _, placement, group, direction, side, budget, boundary, margin, pin = row
            key = (group, direction, side, corner)
            if key not in worst or float(margin) < float(worst[key][2]):
                worst[key] = (budget, boundary, margin, placement)
    groups = sorted({(key[0], key[1]) for key in worst}, key=lambda item: (item[1], item[0]))
    rows = []
    for group, direction in groups:
        row = [f"``{group}``", direction]
        for side in ("max", "min"):
            budget = next((worst[(group, direction, side, corner)][0] for corner in CORNERS
                           if (group, direction, side, corner) in worst), "-")
            row.append(budget)
            for corner in CORNERS:
                entry = worst.get((group, direction, side, corner))
                row.append(f"{float(entry[1]):.0f} (``{entry[3]}``)" if entry else "-")
        rows.append(row)
    header = ["Ports", "Direction", "Max budget", "Max at SS", "Max at FF", "Min budget", "Min at SS", "Min at FF"]
    return list_table(header, rows), crossings


def offset_table(crossings):
    rows = []
    for corner in CORNERS:
        slacks = [crossings.get((corner, pair, side), "none") for pair, side in
                  (("clk to clk_lite", "max"), ("clk to clk_lite", "min"),
                   ("clk_lite to clk", "max"), ("clk_lite to clk", "min"))]
        if any(value in ("none", "") for value in slacks):
            rows.append([corner, "-", "-", "-", "-", "-"])
            continue
        setup_forward, hold_forward, setup_back, hold_back = (float(value) for value in slacks)
        # clk_lite late by d: clk to clk_lite gains d of setup and loses d of hold, the other way round likewise
        latest = min(hold_forward, setup_back)
        earliest = -min(setup_forward, hold_back)
        window = f"{earliest:+.0f} to {latest:+.0f}" if earliest <= latest else "none"
        rows.append([corner, f"{setup_forward:.1f}", f"{hold_forward:.1f}", f"{setup_back:.1f}", f"{hold_back:.1f}",
                     window])
    header = ["Corner", "Setup ``clk`` to ``clk_lite``", "Hold ``clk`` to ``clk_lite``",
              "Setup ``clk_lite`` to ``clk``", "Hold ``clk_lite`` to ``clk``", "``clk_lite`` edge after ``clk`` (ps)"]
    return list_table(header, rows)


INTERFACES = (("m_axis_", "Pixel stream"), ("m_axi_", "Memory"), ("s_axil_aresetn", "Lite reset"),
              ("s_axil_", "Control"), ("irq", "Control"), ("rst_n", "Core reset"), ("scan_in[10]", "Scan, chain 10"),
              ("scan_out[10]", "Scan, chain 10"), ("scan_", "Scan"))


def port_budget_table(written_sdc):
    pattern = re.compile(r"^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*"
                         r"\[get_ports \{(.+?)\}\]")
    budgets = {}
    for line in written_sdc.read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        direction, value, clock, side, port = match.groups()
        label = next((label for prefix, label in INTERFACES if port.startswith(prefix)), port)
        budgets.setdefault((label, clock), {}).setdefault((direction, side), set()).add(float(value))
    if not budgets:
        raise ValueError(f"no port delays in {written_sdc}")
    rows = []
    for (label, clock), delays in budgets.items():
        row = [label, f"``{clock}``"]
        for key in (("input", "max"), ("input", "min"), ("output", "max"), ("output", "min")):
            values = sorted(delays.get(key, ()))
            row.append(" or ".join(f"{value:.0f}" for value in values) if values else "-")
        rows.append(row)
    return list_table(["Interface", "Clock", "Input max", "Input min", "Output max", "Output min"], rows)


def scan_table(scan_log, written_sdc):
    found = re.findall(r"-clock \[get_clocks \{(\w+)\}\] .*\[get_ports \{scan_in\[(\d+)\]\}\]", written_sdc.read_text())
    clocks = {index: clock for clock, index in found}
    rows = []
    for line in scan_log.read_text().splitlines():
        match = re.match(r"^chain (\d+): (\d+) flops, (\d+) inversions(?:, through (\S+) chain (\d+))?", line)
        if match:
            index, flops, inversions, core, inner = match.groups()
            rows.append([index, f"``{clocks.get(index, '-')}``", f"{int(flops):,}",
                         "inverted" if int(inversions) % 2 else "true", f"``{core}`` chain {inner}" if core else "top"])
    if not rows:
        raise ValueError(f"no chains in {scan_log}")
    return list_table(["Chain", "Clock", "Flops", "Data at ``scan_out``", "Through"], rows)


def bump_table(power_sources):
    rows = []
    for line in power_sources.read_text().splitlines():
        match = re.match(r"^sources\.(\w+) = (.*)$", line)
        if not match:
            continue
        points = re.findall(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\]', match.group(2))
        # the points of one bump lie in one column within a pad's width
        bumps = set()
        for layer, x, y in sorted(points, key=lambda point: (float(point[1]), float(point[2]))):
            key = (layer, float(x))
            if not any(key == (bump[0], bump[1]) and float(y) - bump[2] <= 16.0 for bump in bumps):
                bumps.add((layer, float(x), float(y)))
        layers = ", ".join(sorted({layer for layer, _, _ in points}))
        rows.append([match.group(1), str(len(bumps)), str(len(points)), layers])
    if not rows:
        raise ValueError(f"no power sources in {power_sources}")
    return list_table(["Rail", "Bumps", "Feed points", "Layer"], rows)


def clock_table(reports):
    pattern = re.compile(r"^(PASS|FAIL) (clk|clk_lite) (.+) (SS|FF): (\d+) pins, latency min ([-\d.]+) mean ([-\d.]+) "
                         r"max ([-\d.]+) ps, skew ([-\d.]+) ps")
    groups = {}
    for corner in CORNERS:
        for line in (reports / f"clock_latency_{corner}.log").read_text().splitlines():
            match = pattern.match(line)
            if match:
                verdict, clock, group, _, pins, low, mean, high, skew = match.groups()
                groups.setdefault((clock, group, pins), {})[corner] = f"{low} / {mean} / {high}"
    if not groups:
        raise ValueError("no clock groups in the clock latency logs")
    rows = [[f"``{clock}``", group, pins, figures.get("SS", "-"), figures.get("FF", "-")]
            for (clock, group, pins), figures in groups.items()]
    return list_table(["Clock", "Sinks", "Pins", "SS min / mean / max (ps)", "FF min / mean / max (ps)"], rows)


def ir_table(reports):
    rows = []
    for level in ("vre_top", "vre_raycore"):
        for row in read_tsv(reports / f"ir_{level}.tsv"):
            level_name, rail, power, current, drop, percent, where, verdict = row
            rows.append([f"``{level_name}``", rail, power, current, f"{drop} ({percent}%)", where, verdict])
    return list_table(["Level", "Rail", "Power (mW)", "Current (mA)", "Worst drop (mV)", "Where", "Sign-off"], rows)


def splice(document, tables):
    text = document.read_text()
    for name, body in tables.items():
        begin = f".. table {name}, generated by scripts/handoff/tables.py (make integration-tables)"
        end = f".. end of table {name}"
        block = re.compile(re.escape(begin) + r"\n.*?\n" + re.escape(end), re.S)
        if not block.search(text):
            raise ValueError(f"{document} has no place for table {name}")
        text = block.sub(lambda _: f"{begin}\n\n{body}\n\n{end}", text)
    document.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--manifest", type=Path, required=True)
    parser.add_argument("--written-sdc", type=Path, required=True)
    parser.add_argument("--power-sources", type=Path, required=True)
    parser.add_argument("--scan-chains", type=Path, required=True)
    parser.add_argument("--document", type=Path)
    args = parser.parse_args()

    match = re.search(r"^commit (\w+)(.*)$", args.manifest.read_text(), re.M)
    if not match:
        print(f"FAIL tables: {args.manifest} names no commit")
        return 1
    commit = match.group(1)[:7]
    source = f"From ``make handoff`` at commit {commit}{' with uncommitted changes' if match.group(2) else ''}."
    pins = (args.reports / "pins.rst").read_text().strip().split("\n\n.. list-table::")
    if len(pins) != 2:
        print(f"FAIL tables: {args.reports / 'pins.rst'} does not hold two tables")
        return 1
    budgets, crossings = budget_table(args.reports)
    tables = {
        "top pins": f"{source}\n\n{pins[0]}",
        "partition pins": f"{source}\n\n.. list-table::{pins[1]}",
        "port budgets": f"{source}\n\n{port_budget_table(args.written_sdc)}",
        "partition budgets": f"{source}\n\n{budgets}",
        "clock insertion": f"{source}\n\n{clock_table(args.reports)}",
        "clock offset": f"{source}\n\n{offset_table(crossings)}",
        "scan chains": f"{source}\n\n{scan_table(args.scan_chains, args.written_sdc)}",
        "bumps": f"From ``{args.power_sources}`` at commit {commit}.\n\n{bump_table(args.power_sources)}",
        "static drop": f"{source}\n\n{ir_table(args.reports)}",
    }
    with open(args.output, "w") as stream:
        stream.write(".. generated by scripts/handoff/tables.py through make handoff, do not edit\n\n")
        for name, body in tables.items():
            stream.write(f".. {name}\n\n{body}\n\n")
    if args.document:
        splice(args.document, tables)
        print(f"PASS tables: {len(tables)} tables written into {args.document}")
    else:
        print(f"PASS tables: {len(tables)} tables written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
