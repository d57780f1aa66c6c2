#!/usr/bin/env python3
import re
import subprocess
import sys
import tkinter
from pathlib import Path

SIDES = ["west", "south", "east", "north"]
STUBS = """
set ::calls {}
proc get_ports {patterns} { return $patterns }
proc get_clocks {names} { return {} }
proc get_lib_cells {names} { return {} }
proc all_clocks {} { return {} }
proc all_inputs {} { return {} }
proc all_outputs {} { return {} }
proc current_design {} { return {} }
proc at_mean_arrival {clock} { list -clock $clock }
proc option {args name} { lindex $args [lsearch -exact $args $name]+1 }
proc create_clock {args} { lappend ::calls [list clock [option $args -name] [lindex $args end]] }
proc set_case_analysis {value ports} { lappend ::calls [list case $value $ports] }
proc set_input_delay {args} { lappend ::calls [list delay [option $args -clock] [lindex $args end]] }
proc set_output_delay {args} { lappend ::calls [list delay [option $args -clock] [lindex $args end]] }
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} { lappend ::calls [list bound {} [lindex $args $from+1]] }
}
foreach name {set_clock_uncertainty set_driving_cell set_load set_max_transition set_timing_derate set_false_path} {
  proc $name {args} {}
}
rename source tcl_source
proc source {path} { if {$path ne "/opt/signoff/sdc.tcl"} { uplevel #0 [list tcl_source $path] } }
"""


def read_constraints(path):
    """[(kind, clock or value, [port patterns])] in the order of the SDC"""
    tcl = tkinter.Tcl()
    tcl.eval(STUBS)
    tcl.eval(f"tcl_source {{{path}}}")
    calls = []
    for call in tcl.splitlist(tcl.eval("set ::calls")):
        kind, value, patterns = tcl.splitlist(call)
        calls.append((kind, value, list(tcl.splitlist(patterns))))
    return calls


def ports_of(patterns, names):
    found = []
    for pattern in patterns:
        expression = re.escape(pattern).replace(r"\*", ".*")
        found += [name for name in names if re.fullmatch(expression, name)]
    if patterns and not found:
        raise SystemExit(f"FAIL constraint ports {patterns} match no pin")
    return found


def domains(names):
    func = read_constraints("constraints/tdcp_func.sdc")
    shift = read_constraints("constraints/tdcp_shift.sdc")
    found = {}
    for kind, value, patterns in func:
        for port in ports_of(patterns, names):
            if kind == "clock":
                found[port] = f"{value} (clock)"
            elif kind == "case":
                found[port] = f"none (held at {value} in functional mode)"
            elif kind == "delay":
                found[port] = value
    # a reset that the functional SDC bounds only by a maximum delay takes its clock from the shift SDC
    bounded = {port for kind, _, patterns in func if kind == "bound" for port in ports_of(patterns, names)}
    for kind, value, patterns in shift:
        for port in ports_of(patterns, names):
            if kind == "delay" and port in bounded and port not in found:
                found[port] = f"{value} (asynchronous assertion)"
    return found


def read_pins(path):
    unit, die, pins, pin, section = None, None, {}, None, None
    shapes = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            unit = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(word) / unit for word in re.findall(r"-?\d+", line)]
        elif words[0] == "PINS":
            section = "PINS"
        elif section and words[0] == "END":
            break
        elif section:
            if words[0] == "-":
                pin = words[1]
                pins[pin] = {"direction": words[words.index("DIRECTION") + 1].lower(),
                             "use": words[words.index("USE") + 1].lower(), "shapes": []}
            for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                shapes.append((match.group(1), [int(value) for value in match.groups()[1:]]))
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ", line + " ")
            if "FIXED" in line or "PLACED" in line:
                if not match:
                    raise SystemExit(f"FAIL {path}: unparsed placement '{line.strip()}'")
                x, y = int(match.group(1)), int(match.group(2))
                for layer, box in shapes:
                    pins[pin]["shapes"].append((layer, [(box[0] + x) / unit, (box[1] + y) / unit,
                                                        (box[2] + x) / unit, (box[3] + y) / unit]))
                shapes = []
    if die is None or not pins:
        raise SystemExit(f"FAIL {path}: no DIEAREA or PINS")
    return die, pins


def describe(name, pin, die):
    sides = set()
    for _, box in pin["shapes"]:
        for side, touches in zip(SIDES, [box[0] <= die[0], box[1] <= die[1], box[2] >= die[2], box[3] >= die[3]]):
            if touches:
                sides.add(side)
    layers = sorted({layer for layer, _ in pin["shapes"]})
    if not sides:
        raise SystemExit(f"FAIL pin {name} touches no edge")
    if pin["use"] in ("power", "ground"):
        rows = sorted({box[1] for _, box in pin["shapes"]})
        position = f"{len(rows)} stripes, y {rows[0]:.2f} to {rows[-1]:.2f}"
        return " and ".join(side for side in SIDES if side in sides), layers, position, (5, rows[0])
    (_, box), = pin["shapes"]
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    side, = sides
    along = y if side in ("west", "east") else x
    return side, layers, f"{x:.3f}, {y:.3f}", (SIDES.index(side), along)


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: pin_table.py LAYOUT.def [OTHER.def ...] TABLE.rst")
    layouts = [read_pins(path) for path in sys.argv[1:-1]]
    die, pins = layouts[0]
    for path, (other_die, other_pins) in zip(sys.argv[2:-1], layouts[1:]):
        if other_die != die or other_pins != pins:
            raise SystemExit(f"FAIL {path}: pins or die differ from {sys.argv[1]}")
    clock_of = domains(list(pins))
    rows = []
    for name, pin in pins.items():
        side, layers, position, order = describe(name, pin, die)
        domain = "supply" if pin["use"] in ("power", "ground") else clock_of.get(name)
        if domain is None:
            raise SystemExit(f"FAIL pin {name} has no clock in the constraints")
        rows.append((order, name, pin["direction"], side, ", ".join(layers), position, domain))
    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True).stdout.strip()
    # the generated tables themselves do not make the checkout count as changed
    changed = subprocess.run(["git", "status", "--porcelain", "--", ".", ":!doc/generated"],
                             capture_output=True, text=True).stdout.strip()
    commit += "-dirty" if changed else ""
    lines = [
        f".. generated by scripts/pin_table.py from {', '.join(sys.argv[1:-1])}; do not edit",
        "",
        f".. list-table:: Pins of the block, placed alike in both revisions (die {die[2]:.2f} x {die[3]:.2f} um, "
        f"positions are pin centres in um; commit {commit})",
        "   :header-rows: 1",
        "",
        "   * - Pin",
        "     - Direction",
        "     - Side",
        "     - Layer",
        "     - Position",
        "     - Clock domain",
    ]
    for row in sorted(rows):
        lines.append(f"   * - ``{row[1]}``")
        lines += [f"     - {cell}" for cell in row[2:]]
    Path(sys.argv[-1]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[-1]).write_text("\n".join(lines) + "\n")
    print(f"pin table: {len(rows)} pins from {len(layouts)} layouts in {sys.argv[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
