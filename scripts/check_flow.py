#!/usr/bin/env python3
"""Holds a routed revision to the flow's own limits: setup and hold slack, router DRC, antennas,
electrical violators and global-route overflow, unless signoff/pending lists the item under the
revision's flow key."""

import pathlib
import re
import sys

rev = sys.argv[1]
folder = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else f"build/{rev}/final")
pending_file = pathlib.Path("signoff/pending")

pending = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        key = line.split()[0] if line.strip() else ""
        match = re.fullmatch(rf"tdcp(?:-{rev})?:flow:(\w+)", key)
        if match:
            pending.add(match.group(1))

failures = []


def need(path):
    if not path.exists():
        print(f"missing {path}")
        sys.exit(1)
    return path.read_text()


summary = {}
for line in need(folder / "summary.rpt").splitlines():
    name, value = line.split()
    summary[name] = float(value)
for name in ("wns_ns", "hold_ns"):
    if name not in summary:
        print(f"summary.rpt has no {name}")
        sys.exit(1)

if summary["wns_ns"] < 0:
    failures.append(("setup", f"worst setup slack {summary['wns_ns']} ns"))
if summary["hold_ns"] < 0:
    failures.append(("hold", f"worst hold slack {summary['hold_ns']} ns"))

drc = [line for line in need(folder / "drc.rpt").splitlines() if line.strip()]
if drc:
    failures.append(("drc", f"{len(drc)} lines of router DRC violations"))
antennas = [line for line in need(folder / "antennas.rpt").splitlines() if line.strip()]
if antennas:
    failures.append(("antenna", f"{len(antennas)} lines of antenna violations"))
electrical = [line for line in need(folder / "electrical.rpt").splitlines() if line.strip()]
if electrical:
    failures.append(("electrical", f"{len(electrical)} lines of slew, capacitance or fanout violators"))

# global routing's overflow after its last route, as the routing stage wrote it
overflow_tracks = None
overflow_edges = None
edge_lines = 0
for line in need(folder.parent / "route" / "9_overflow.rpt").splitlines():
    words = line.split()
    if len(words) == 2 and words[0] == "overflow_tracks" and words[1].isdigit():
        overflow_tracks = int(words[1])
    elif len(words) == 2 and words[0] == "overflow_edges" and words[1].isdigit():
        overflow_edges = int(words[1])
    elif len(words) == 7 and words[0] == "edge" and words[1] in ("Vertical", "Horizontal"):
        edge_lines += 1
    else:
        print(f"9_overflow.rpt: unparsed line: {line!r}")
        sys.exit(1)
if overflow_tracks is None or overflow_edges is None or edge_lines != overflow_edges:
    print("9_overflow.rpt: no track count, no edge count, or edge lines that do not match it")
    sys.exit(1)
if overflow_tracks > 0:
    failures.append(("overflow", f"global routing {overflow_tracks} tracks over on {overflow_edges} gcell edges"))

status = 0
for item, text in failures:
    if item in pending:
        print(f"pending {rev} {item}: {text}")
    else:
        print(f"FAIL {rev} {item}: {text}")
        status = 1
print(f"flow {rev}: wns {summary['wns_ns']} ns, hold {summary['hold_ns']} ns, "
      f"{len(drc)} drc lines, {len(antennas)} antenna lines, {len(electrical)} electrical lines, "
      f"{overflow_tracks} tracks of global-route overflow")
sys.exit(status)
