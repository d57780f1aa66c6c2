#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, as reStructuredText for the run records.

usage: worst_paths.py SIGNOFF_DIR [SIGNOFF_DIR ...]   (build/signoff/tdcp-REV of a whole run)
"""
import re
import sys
from collections import OrderedDict
from pathlib import Path

MODES = ("func", "shift")
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
CLOCK_PINS = ("CLK", "GATE", "clk0", "clk1")


def fail(message):
    sys.exit(f"worst_paths: {message}")


def read_paths(report):
    if not report.is_file():
        fail(f"missing report {report}")
    block = []
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:") and block:
            yield block
            block = []
        if line.startswith("Startpoint:") or block:
            block.append(line)
    if block:
        yield block


def clock_pin_time(lines):
    edge = None
    for line in lines:
        match = re.search(r"(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)", line)
        if match and edge is None:
            edge = float(match.group(1))
        match = re.search(r"(-?\d+\.\d+) [v^] (\S+)/(\w+) \(", line)
        if match and match.group(3) in CLOCK_PINS:
            return edge, float(match.group(1)), match.group(2)
    return edge, None, None


def summarize(block):
    text = "\n".join(block)
    fields = {}
    for key in ("Startpoint", "Endpoint", "Path Group"):
        match = re.search(rf"^{key}: (\S+)", text, re.M)
        if not match:
            fail(f"no {key} in a path of the report")
        fields[key] = match.group(1)
    match = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text)
    if not match:
        fail(f"no slack for the path to {fields['Endpoint']}")
    slack = float(match.group(1))
    arrival = [k for k, line in enumerate(block) if "data arrival time" in line]
    if not arrival:
        fail(f"no data arrival for the path to {fields['Endpoint']}")
    launch, capture = block[:arrival[0]], block[arrival[0] + 1:]
    launch_edge, launch_time, launch_pin = clock_pin_time(launch)
    capture_edge, capture_time, _ = clock_pin_time(capture)
    from_port = "(input port" in text
    if capture_time is None or (launch_time is None and not from_port):
        fail(f"no clock pin on the path to {fields['Endpoint']}")

    # logic depth counts the cells between the launching pin and the endpoint's pin
    depth = 0
    started = from_port
    for line in launch:
        match = re.search(r"[v^] (\S+) \((\S+)\)$", line)
        if not match:
            continue
        if not started:
            started = match.group(1).startswith(f"{launch_pin}/")
            continue
        depth += 1
    return {
        "group": fields["Path Group"],
        "start": fields["Startpoint"],
        "end": fields["Endpoint"],
        "slack": slack,
        "depth": max(depth - 2, 0),
        "launch": None if launch_time is None else launch_time - launch_edge,
        "capture": capture_time - capture_edge,
    }


def worst(report):
    # recovery, removal and max-delay paths have their own groups and are left out here
    paths = [summarize(b) for b in read_paths(report)
             if not any(line.startswith(("Path Group: asynchronous", "Path Group: path delay")) for line in b)]
    if not paths:
        fail(f"no register path in {report}")
    return min(paths, key=lambda p: p["slack"])


def endpoint_slacks(table, check, count):
    if not table.is_file():
        fail(f"missing table {table}")
    rows = []
    for line in table.open():
        if not line.startswith("slack\t"):
            continue
        cells = line.rstrip("\n").split("\t")
        if len(cells) < 7:
            fail(f"short slack row in {table}: {line.strip()}")
        if cells[1] == "max" and cells[2] == check:
            rows.append((float(cells[4]), cells[5], cells[6]))
    if not rows:
        fail(f"no {check} rows in {table}")
    rows.sort()
    return rows[:count]


def unit_of(pin):
    parts = re.sub(r"\[\d+\]", "", pin.split("/")[0]).split(".")
    keep = [p for p in parts[:-1] if p.startswith(("u_", "g_"))] or parts[:1]
    return ".".join(keep[:2])


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(cell) for cell in row[1:]]
    return "\n".join(lines)


def main():
    if len(sys.argv) < 2:
        fail("usage: worst_paths.py SIGNOFF_DIR [SIGNOFF_DIR ...]")
    out = []
    for folder in map(Path, sys.argv[1:]):
        name = folder.name
        rows = []
        for mode in MODES:
            for corner, check, report in ((SLOW, "setup", "setup.rpt"), (FAST, "hold", "hold.rpt")):
                path = worst(folder / "timing" / mode / corner / report)
                rows.append([mode, f"{check}, {corner.split('_')[0]}", f"``{path['start']}``",
                             f"``{path['end']}``", f"{path['slack']:.3f}", path["depth"],
                             "port" if path["launch"] is None else f"{path['launch']:.3f}",
                             f"{path['capture']:.3f}"])
        out.append(f"{name}, worst register paths (ns)\n")
        out.append(table(["mode", "check", "startpoint", "endpoint", "slack", "logic depth",
                          "launch clock", "capture clock"], rows))
        out.append("")

        units = OrderedDict()
        for slack, end, start in endpoint_slacks(folder / "timing/func" / SLOW / "sta.tsv", "setup", 10):
            entry = units.setdefault(unit_of(end), [0, slack, start])
            entry[0] += 1
        out.append(f"{name}, ten worst setup endpoints at ss in the functional mode, by unit\n")
        out.append(table(["unit", "endpoints", "worst slack (ns)", "startpoint of the worst"],
                         [[f"``{u}``", n, f"{s:.3f}", f"``{st}``"] for u, (n, s, st) in units.items()]))
        out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
