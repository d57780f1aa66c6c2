#!/usr/bin/env python3
"""Standard cells of each unit of tdcp, from a netlist that keeps the modules as groups of cells.

usage: unit_cells.py NETLIST [NETLIST ...]   (one column each, e.g. base and final)
"""
import re
import sys
from functools import lru_cache

# units as the specification names them, by the top's instance names
UNITS = [
    ("solver", ("u_solver", "los_0", "los_1", "sol_fifo")),
    ("loop engine", ("u_loop_engine", "loopst_a", "loopst_b", "prompt_fifo")),
    ("channels", ("g_channel",)),
    ("phase-delta unit", ("u_phase_delta", "ring_0", "ring_1", "ring_2", "ring_3")),
    ("host interface", ("u_host_if",)),
    ("record stream", ("u_dma_stream",)),
    ("sample interface", ("u_sample_if",)),
    ("reset synchronizers and top", ("u_core_reset", "u_adc_reset", "u_adc_reset_core",
                                     "u_core_reset_adc", "u_core_reset_ahb", "u_ahb_reset_core", "")),
]


def fail(message):
    sys.exit(f"unit_cells: {message}")


def read_modules(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        instances = re.findall(r"^\s*(\\?[\w$]+)\s+(\\?\S+)\s*\(", match.group(2), re.M)
        modules[match.group(1).lstrip("\\")] = [(m.lstrip("\\"), i.lstrip("\\")) for m, i in instances]
    if "tdcp" not in modules:
        fail(f"no module tdcp in {path}")
    return modules


def unit_counts(modules):
    @lru_cache(None)
    def cells(module):
        return sum(cells(m) if m in modules else 1
                   for m, _ in modules[module] if m in modules or m.startswith("sky130_fd_sc_hd__"))

    counts = dict.fromkeys([name for name, _ in UNITS], 0)
    for master, instance in modules["tdcp"]:
        if master not in modules and not master.startswith("sky130_fd_sc_hd__"):
            continue
        base = re.sub(r"\[\d+\]", "", instance).split(".")[0] if master in modules else ""
        unit = next((name for name, prefixes in UNITS if base in prefixes), None)
        if unit is None:
            fail(f"instance {instance} of the top belongs to no unit")
        counts[unit] += cells(master) if master in modules else 1
    return counts


def main():
    if len(sys.argv) < 2:
        fail("usage: unit_cells.py NETLIST [NETLIST ...]")
    columns = [unit_counts(read_modules(path)) for path in sys.argv[1:]]
    width = max(len(name) for name, _ in UNITS)
    for name, _ in UNITS:
        print(f"{name:{width}}  " + "  ".join(f"{c[name]:8,}" for c in columns))
    print(f"{'total':{width}}  " + "  ".join(f"{sum(c.values()):8,}" for c in columns))


if __name__ == "__main__":
    main()
