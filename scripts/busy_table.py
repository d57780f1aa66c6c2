#!/usr/bin/env python3
"""Busy clk_core cycles per accepted epoch of each function, from the busy probe's lines in runs of the testbench.

usage: busy_table.py LABEL=LOG [LABEL=LOG ...]

Each cell gives the most busy cycles in any accepted epoch of the run, then the mean over its
accepted epochs. The functions are the solver's and the loop engine's rows of function_cells.py.
The script fails on a log without the probe's lines, on a line it cannot read, on a function of
those rows that a log lacks or one that they lack, on a run with no accepted epoch or with an
unknown busy condition, and on any function that the probe saw busy in no cycle.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from function_cells import FUNCTIONS  # noqa: E402

UNITS = ("solver", "loop engine")


def fail(message):
    sys.exit(f"busy_table: {message}")


def read_log(label, path):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        fail(f"{label}: {error}")
    epochs = None
    parts = {}
    for line in lines:
        if not line.startswith("BUSY"):
            continue
        match = re.fullmatch(r"BUSY epochs solver (\d+) loop (\d+) shortest (\d+) longest (\d+) unknown (\d+)", line)
        if match:
            epochs = tuple(map(int, match.groups()))
            continue
        match = re.fullmatch(r"BUSY (solver|loop engine) \| (.+?) \| (?:(\d+) \| (\d+)|absent \| absent)", line)
        if not match:
            fail(f"{label}: unparsed probe line: {line}")
        unit, name, most, mean = match.groups()
        if (unit, name) in parts:
            fail(f"{label}: two probe lines for the {unit}'s {name}")
        parts[(unit, name)] = None if most is None else (int(most), int(mean))
    if epochs is None or not parts:
        fail(f"{label}: {path} holds no probe lines")
    if epochs[0] == 0 or epochs[1] == 0:
        fail(f"{label}: no accepted epoch ({epochs[0]} for the solver, {epochs[1]} for the loop engine)")
    if epochs[4]:
        fail(f"{label}: a busy condition was unknown in {epochs[4]} cycles")
    expected = [(unit, name) for unit, name, _, _ in FUNCTIONS if unit in UNITS]
    missing = [f"{unit}: {name}" for unit, name in expected if (unit, name) not in parts]
    if missing:
        fail(f"{label}: no probe line for {'; '.join(missing)}")
    extra = [f"{unit}: {name}" for unit, name in parts if (unit, name) not in expected]
    if extra:
        fail(f"{label}: probe lines for functions that function_cells.py does not list: {'; '.join(extra)}")
    idle = [name for (unit, name), value in parts.items() if value is not None and value[0] == 0]
    if idle:
        fail(f"{label}: busy in no cycle: {', '.join(idle)}")
    return epochs, parts


def main():
    if len(sys.argv) < 2 or any("=" not in argument for argument in sys.argv[1:]):
        fail("usage: busy_table.py LABEL=LOG [LABEL=LOG ...]")
    runs = [argument.split("=", 1) for argument in sys.argv[1:]]
    results = [read_log(label, path) for label, path in runs]
    order = [(unit, name) for unit, name, _, _ in FUNCTIONS if unit in UNITS]

    width = max(len(name) for _, name in order) + 2
    column = max(14, max(len(label) for label, _ in runs))
    print(f"{'':{width}}" + "".join(f"  {label:>{column}}" for label, _ in runs))
    epoch_rows = [("accepted epochs (solver, loop engine)", lambda e: f"{e[0]}, {e[1]}"),
                  ("epoch length, cycles", lambda e: f"{e[2]:,}" if e[2] == e[3] else f"{e[2]:,}-{e[3]:,}")]
    for title, show in epoch_rows:
        print(f"{title:{width}}" + "".join(f"  {show(epochs):>{column}}" for epochs, _ in results))
    for unit in UNITS:
        print(unit)
        for key in order:
            if key[0] != unit:
                continue
            cells = []
            for _, parts in results:
                value = parts[key]
                cells.append("absent" if value is None else f"{value[0]:,} ({value[1]:,})")
            print(f"  {key[1]:{width - 2}}" + "".join(f"  {cell:>{column}}" for cell in cells))


if __name__ == "__main__":
    main()
