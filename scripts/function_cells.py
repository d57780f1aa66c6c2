#!/usr/bin/env python3
"""Standard cells, cell area and flops of each function of the solver and the loop engine.

usage: function_cells.py [--liberty LIB] NETLIST [NETLIST ...]

Each NETLIST is a synthesized netlist that keeps the modules as groups of cells (make units), and
gives one column, named after its revision folder (build/REV/units/units.v).
"""
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SOLVER = "u_solver"
ENGINE = "u_solver/u_engine"
LOOP = "u_loop_engine"

# Functions of each unit. A cell belongs to the function whose instance pattern names the deepest
# instance above it ('*' stands for any part of one instance name). Flops in the levels listed
# under registers go by register name ('name' or 'name[first:last]' for a range of the first
# index, '*' as in a file pattern). Every other cell of those levels goes with the function of the
# nearest register or instance that its output reaches. A renamed or new submodule needs a row
# or a pattern here; until then the script stops and names it.
FUNCTIONS = [
    ("solver", "multiplier lane W (42 x 42)", [f"{SOLVER}/u_mul_wide"], {SOLVER: ["wide_q"]}),
    ("solver", "multiplier lane N (18-bit Booth operand)", [f"{SOLVER}/u_mul_narrow"], {SOLVER: ["narrow_q"]}),
    ("solver", "floating-point adder", [f"{ENGINE}/u_fadd"],
     {ENGINE: ["add_valid_q", "add_check_q", "add_dst_q"]}),
    ("solver", "engine register file", [], {ENGINE: ["regs"]}),
    ("solver", "engine product normalization", [], {ENGINE: ["mul_valid_q", "mul_dst_q", "mul_exp_q", "mul_zero_q"]}),
    ("solver", "engine conversions and fixed results", [f"{ENGINE}/u_cvt_norm"],
     {ENGINE: ["cvt_*", "fix_*", "fixed"]}),
    ("solver", "microprogram and fetch", [f"{ENGINE}/u_program"],
     {ENGINE: ["step_q", "word_q", "busy", "done", "fail"]}),
    ("solver", "normal-equation sums", [f"{SOLVER}/u_sums_wide", f"{SOLVER}/u_sums_narrow"],
     {SOLVER: ["acc_clear_q"]}),
    ("solver", "observation and weighted-row registers", [], {SOLVER: ["y_*", "wh_q"]}),
    ("solver", "LOS stage registers", [],
     {SOLVER: ["stage_a_*", "stage_b_h", "stage_b_weight", "fetch_word0_q", "fetch_word1_q", "ring_weight"]}),
    ("solver", "tag pipeline", [], {SOLVER: ["tag_*"]}),
    ("solver", "residual pipeline", [f"{SOLVER}/g_integrity.*"],
     {SOLVER: ["g_integrity.*", "chi2_q", "residual_q", "square_q", "worst_ch_q", "worst_y_q"]}),
    ("solver", "sequencer and epoch parameters", [],
     {SOLVER: ["state", "phase_q", "cycle_q", "fetch_need_q", "fetch_active_q", "fetch_ready_q", "fetch_ch_q",
               "mask_q", "system_q", "used_count_q", "second_q", "solution_q", "code_q", "epoch_q",
               "samples_diff_q", "short_epoch_q", "recip_source_q", "aid_en_q", "integrity_q",
               "stream_en_q", "replay_req", "solve_done"]}),
    ("solver", "LOS buffer control and host writes", [],
     {SOLVER: ["front_index", "front_valid", "commit_pending", "host_*", "read0_*", "read1_*"]}),
    ("solver", "aid filters", [f"{SOLVER}/u_filter"], {SOLVER: ["filter_valid_q"]}),
    ("solver", "aid scaling", [], {SOLVER: ["scale_step_q", "aid_velocity_q", "aid_triple_q", "aid_negative_q",
                                           "aid_drift_q"]}),
    ("solver", "aid dot product", [f"{SOLVER}/u_aid"], {}),
    ("solver", "aid sequence and bus", [],
     {SOLVER: ["aid_step_q", "aid_tag_q", "aid_ch_q", "aid_bus_*", "aid_valid", "aid_ch", "aid_rate"]}),
    ("solver", "records and status", [],
     {SOLVER: ["record_*", "sol_p0_*", "sol_wptr", "solve_cycles_q", "status", "events"]}),
    ("solver", "SRAM wrappers (los_0, los_1, sol_fifo)", ["los_0", "los_1", "sol_fifo"], {}),

    ("loop engine", "arbiter", [f"{LOOP}/u_arbiter"], {}),
    ("loop engine", "dump multiplexers", [f"{LOOP}/u_dump_mux", f"{LOOP}/u_late_mux", f"{LOOP}/u_prompt_mux"], {}),
    ("loop engine", "PLL CORDIC", [f"{LOOP}/u_pll/u_cordic"], {}),
    ("loop engine", "FLL CORDIC", [f"{LOOP}/u_fll/u_cordic"], {}),
    ("loop engine", "DLL divider", [f"{LOOP}/u_dll/u_divider"], {}),
    ("loop engine", "other discriminator logic", [f"{LOOP}/u_pll", f"{LOOP}/u_fll", f"{LOOP}/u_dll"], {}),
    ("loop engine", "lock detector", [f"{LOOP}/u_lock"], {}),
    ("loop engine", "loop filters", [],
     {LOOP: ["pll_ki_term", "fll_term", "dll_ki_term", "dll_kp_term", "loop_int_16", "loop_prop_16",
             "code_int_16", "code_rate_16", "aided_16"]}),
    ("loop engine", "operand delay lines",
     [f"{LOOP}/{name}" for name in ("u_cur", "u_ep_14", "u_locked_16")], {LOOP: ["ep_15"]}),
    ("loop engine", "tag, prompt and update delay lines",
     [f"{LOOP}/{name}" for name in ("u_tag_6", "u_valid_6", "u_ch_13", "u_valid_13", "u_ch_16", "u_valid_16",
                                    "u_update_bus", "u_update_valid")], {}),
    ("loop engine", "prompt writer", [f"{LOOP}/u_prompt_writer"], {}),
    ("loop engine", "SRAM wrappers (loopst_a, loopst_b, prompt_fifo)", ["loopst_a", "loopst_b", "prompt_fifo"], {}),
]

# the instance that must be present for a unit to be counted at all
UNIT_TOPS = {"solver": SOLVER, "loop engine": LOOP}

CELL_PREFIX = "sky130_fd_sc_hd__"
TIED = "reaches two functions at the same depth"
OUTSIDE = "reaches only other units or the block's ports"
UNLOADED = "drives nothing"


def fail(message):
    sys.exit(f"function_cells: {message}")


def glob_regex(pattern):
    return re.compile("".join(".*" if c == "*" else re.escape(c) for c in pattern) + r"\Z")


class Rules:
    def __init__(self):
        self.instances = []
        self.registers = defaultdict(list)
        for unit, function, instances, registers in FUNCTIONS:
            for pattern in instances:
                self.instances.append((glob_regex(pattern), pattern.count("/"), unit, function))
            for level, names in registers.items():
                for name in names:
                    match = re.fullmatch(r"(.+?)(?:\[(\d+):(\d+)\])?", name)
                    low = int(match.group(2)) if match.group(2) else None
                    high = int(match.group(3)) if match.group(3) else None
                    self.registers[level].append((glob_regex(match.group(1)), low, high, unit, function))

    def instance_function(self, path):
        # deepest instance rule over the path, as (unit, function), or None
        parts = path.split("/") if path else []
        for depth in range(len(parts), 0, -1):
            prefix = "/".join(parts[:depth])
            hits = {(unit, function) for regex, slashes, unit, function in self.instances
                    if slashes == depth - 1 and regex.match(prefix)}
            if len(hits) > 1:
                fail(f"instance {prefix} matches the rules of {sorted(hits)}")
            if hits:
                return hits.pop()
        return None

    def register_function(self, level, name):
        base = re.sub(r"\$.*", "", name)
        match = re.fullmatch(r"(.+?)((?:\[\d+\])*)", base)
        stem, indices = match.group(1), re.findall(r"\d+", match.group(2))
        first = int(indices[0]) if indices else None
        hits = set()
        for regex, low, high, unit, function in self.registers.get(level, []):
            if regex.match(stem) and (low is None or (first is not None and low <= first <= high)):
                hits.add((unit, function))
        if len(hits) > 1:
            fail(f"register {level}/{base} matches the rules of {sorted(hits)}")
        return hits.pop() if hits else None


def read_liberty(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    cells = {}
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = -1
    for line in lines:
        text = line.split("/*")[0]
        if cell is None:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
            if match:
                cell = match.group(1)
                cells[cell] = {"area": None, "flop": False, "outputs": set()}
                cell_depth = depth
        else:
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
            if match and pin is None:
                pin, pin_depth = match.group(1), depth
            elif pin is not None and depth == pin_depth + 1 and re.match(r"\s*direction\s*:\s*\"?output", text):
                cells[cell]["outputs"].add(pin)
            elif pin is None and depth == cell_depth + 1:
                area = re.match(r"\s*area\s*:\s*([\d.]+)", text)
                if area:
                    cells[cell]["area"] = float(area.group(1))
                if re.match(r"\s*ff\s*\(", text):
                    cells[cell]["flop"] = True
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if not cells:
        fail(f"no cells in {path}")
    return cells


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    modules = {}
    token = r"(\\\S+|[A-Za-z_][\w$]*)"
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        module = Module(match.group(1).lstrip("\\"))
        body = match.group(2)
        for kind, width, name in re.findall(rf"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?{token}\s*;", body, re.M):
            name = name.lstrip("\\")
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                module.widths[name] = (high, low)
            if kind != "wire":
                module.ports[name] = kind
        for master, name, connections in re.findall(r"^  (\\?[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
            pins = re.findall(r"\.(\\\S+|\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", connections, re.S)
            module.instances.append((master.lstrip("\\"), name.lstrip("\\"), [(p.lstrip("\\").strip(), e) for p, e in pins]))
        for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
            module.assigns.append((left, right))
        modules[module.name] = module
    if "tdcp" not in modules:
        fail(f"no module tdcp in {path}")
    return modules


def expand(module, expression):
    # the bits of a connection, most significant first; None for a constant bit
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+|[^,{}\s]+", expression[1:-1]):
            bits += expand(module, part)
        return bits
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    constant = re.fullmatch(r"(\d+)'[sS]?[bodhBODH]\w+", expression)
    if constant:
        return [None] * int(constant.group(1))
    select = re.fullmatch(r"([\w$]+)\[(\d+)(?::(\d+))?\]", expression)
    if select:
        name, high = select.group(1), int(select.group(2))
        low = int(select.group(3)) if select.group(3) else high
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if expression in module.widths:
        high, low = module.widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def port_bits(module, port):
    if port in module.widths:
        high, low = module.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


class Design:
    """The block flattened into leaf cells and nets."""

    def __init__(self, modules, liberty):
        self.parent = {}
        self.cells = []
        self.modules = modules
        self.liberty = liberty
        self.walk("tdcp", "")
        for name, kind in modules["tdcp"].ports.items():
            for bit in port_bits(modules["tdcp"], name):
                self.cells.append(("", "port " + bit, "port", {"P": (self.find(("", bit)),)}, kind != "output"))

    def find(self, net):
        parent = self.parent.setdefault(net, net)
        if parent == net:
            return net
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def walk(self, module_name, path):
        module = self.modules[module_name]
        scope = path
        for left, right in module.assigns:
            for a, b in zip(expand(module, left), expand(module, right)):
                if a is not None and b is not None:
                    self.union((scope, a), (scope, b))
        for master, name, pins in module.instances:
            child_path = f"{path}/{name}" if path else name
            if master in self.modules:
                child = self.modules[master]
                for port, expression in pins:
                    outer = expand(module, expression)
                    inner = port_bits(child, port)
                    if len(outer) != len(inner):
                        fail(f"{child_path}: port {port} has {len(inner)} bits and its connection {len(outer)}")
                    for a, b in zip(inner, outer):
                        if b is not None:
                            self.union((child_path, a), (scope, b))
                self.walk(master, child_path)
            else:
                nets = {}
                for port, expression in pins:
                    bits = expand(module, expression)
                    nets[port] = tuple(self.find((scope, bit)) if bit is not None else None for bit in bits)
                self.cells.append((path, name, master, nets, None))


def attribute(design, rules, liberty):
    """(unit, function or reason) for every standard cell of the two units, and the flop flags."""
    cells = design.cells
    count = len(cells)
    fixed = [None] * count
    unit_of = [None] * count
    open_level = [False] * count
    flop = [False] * count
    drivers = {}
    loads = defaultdict(list)
    problems = defaultdict(set)
    for index, (path, name, master, nets, port_input) in enumerate(cells):
        top = path.split("/")[0] if path else ""
        unit = next((u for u, t in UNIT_TOPS.items() if top == t), None)
        hit = rules.instance_function(path)
        if hit and unit is None:
            unit = hit[0]
        unit_of[index] = unit
        info = liberty.get(master)
        is_flop = bool(info and info["flop"])
        flop[index] = is_flop
        if master == "port":
            fixed[index] = (None, OUTSIDE)
            (net,) = nets["P"]
            if port_input:
                drivers[net] = index
            else:
                loads[net].append(index)
            continue
        for pin, pin_nets in nets.items():
            for net in pin_nets:
                if net is None:
                    continue
                if info and pin in info["outputs"]:
                    drivers[net] = index
                else:
                    loads[net].append(index)
        if unit is None:
            fixed[index] = (None, OUTSIDE)
        elif hit:
            fixed[index] = hit
        elif path in rules.registers:
            open_level[index] = True
            if is_flop:
                fixed[index] = rules.register_function(path, name)
                if fixed[index] is None:
                    problems[f"registers of {path} that no rule names"].add(re.sub(r"(\[\d+\])*\$.*", "", name))
        else:
            problems["instances that no rule covers"].add(path)
    if problems:
        fail("; ".join(f"{what}: {', '.join(sorted(names)[:20])}" for what, names in problems.items()))

    # nearest fixed cell along each open cell's output cone
    fanout = [()] * count
    for net, driver in drivers.items():
        fanout_list = loads.get(net)
        if fanout_list:
            fanout[driver] = fanout[driver] + tuple(fanout_list)
    result = [None] * count
    distance = [None] * count
    for start in range(count):
        if fixed[start] is not None or result[start] is not None:
            continue
        stack = [(start, False)]
        on_stack = set()
        while stack:
            index, expanded = stack.pop()
            if result[index] is not None:
                continue
            if not expanded:
                on_stack.add(index)
                stack.append((index, True))
                for load in fanout[index]:
                    if fixed[load] is None and result[load] is None and load not in on_stack:
                        stack.append((load, False))
                continue
            on_stack.discard(index)
            best, groups = None, set()
            for load in fanout[index]:
                if fixed[load] is not None:
                    depth, found = 1, {fixed[load]}
                elif result[load] is not None and distance[load] is not None:
                    depth, found = distance[load] + 1, result[load]
                else:
                    continue
                if best is None or depth < best:
                    best, groups = depth, set(found)
                elif depth == best:
                    groups |= found
            distance[index] = best
            result[index] = frozenset(groups)
    functions = []
    for index in range(count):
        if cells[index][2] == "port" or unit_of[index] is None:
            functions.append(None)
            continue
        if fixed[index] is not None:
            functions.append((unit_of[index], fixed[index][1], "rule"))
            continue
        groups = result[index] - {(None, OUTSIDE)} if result[index] else frozenset()
        own = {g for g in groups if g[0] == unit_of[index]}
        if not result[index]:
            functions.append((unit_of[index], UNLOADED, "none"))
        elif len(own) == 1 and len(groups) == 1:
            functions.append((unit_of[index], next(iter(own))[1], "cone"))
        elif len(groups) > 1:
            functions.append((unit_of[index], TIED, "none"))
        else:
            functions.append((unit_of[index], OUTSIDE, "none"))
    return functions, flop


def measure(path, liberty, rules):
    modules = read_netlist(path)
    top_names = {name for _, name, _ in modules["tdcp"].instances}
    for unit, top in UNIT_TOPS.items():
        if top not in top_names:
            fail(f"{path}: no instance {top}, so the {unit} cannot be split")
    design = Design(modules, liberty)
    functions, flops = attribute(design, rules, liberty)
    table = defaultdict(lambda: [0, 0.0, 0])
    by_cone = defaultdict(int)
    cone_levels = defaultdict(int)
    unknown = set()
    for (level, _, master, _, _), function, is_flop in zip(design.cells, functions, flops):
        if function is None or not master.startswith(CELL_PREFIX):
            continue
        unit, function_name, how = function
        info = liberty.get(master)
        if info is None or info["area"] is None:
            unknown.add(master)
            continue
        row = table[(unit, function_name)]
        row[0] += 1
        row[1] += info["area"]
        row[2] += int(is_flop)
        if how == "cone":
            by_cone[unit] += 1
            cone_levels[(unit, level, function_name)] += 1
    if unknown:
        fail(f"{path}: cells without an area in the Liberty file: {', '.join(sorted(unknown))}")
    for unit in UNIT_TOPS:
        if not any(u == unit and n not in (TIED, OUTSIDE, UNLOADED) for u, n in table):
            fail(f"{path}: no cell of the {unit} matched a function")
    return table, by_cone, cone_levels


def main():
    default_lib = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                               "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
    parser = argparse.ArgumentParser(description="cells, area and flops of each function of the solver and loop engine")
    parser.add_argument("--liberty", default=default_lib)
    parser.add_argument("--cones", action="store_true",
                        help="also list the cells placed by output cone, by level and function")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    liberty = read_liberty(arguments.liberty)
    rules = Rules()
    labels = [Path(p).resolve().parent.parent.name or Path(p).stem for p in arguments.netlists]
    results = [measure(p, liberty, rules) for p in arguments.netlists]

    width = max(len(function) for _, function, _, _ in FUNCTIONS) + 2
    header = f"{'function':{width}}" + "".join(f"  {label + ' cells':>12}  {'area um2':>10}  {'flops':>6}" for label in labels)
    for unit in UNIT_TOPS:
        print(f"{unit}")
        print(header)
        names = [function for u, function, _, _ in FUNCTIONS if u == unit] + [TIED, OUTSIDE, UNLOADED]
        for name in names:
            line = f"{name:{width}}"
            for table, _, _ in results:
                row = table.get((unit, name))
                if row is None and name in (TIED, OUTSIDE, UNLOADED):
                    row = [0, 0.0, 0]
                line += f"  {'absent':>12}  {'':>10}  {'':>6}" if row is None else f"  {row[0]:12,}  {row[1]:10,.0f}  {row[2]:6,}"
            print(line)
        line = f"{'total':{width}}"
        for table, _, _ in results:
            rows = [row for (u, _), row in table.items() if u == unit]
            line += f"  {sum(r[0] for r in rows):12,}  {sum(r[1] for r in rows):10,.0f}  {sum(r[2] for r in rows):6,}"
        print(line)
        line = f"{'of which placed by output cone':{width}}"
        for _, by_cone, _ in results:
            line += f"  {by_cone[unit]:12,}  {'':>10}  {'':>6}"
        print(line)
        print()

    if arguments.cones:
        for label, (_, _, cone_levels) in zip(labels, results):
            print(f"cells placed by output cone, {label}")
            for (unit, level, function), cells in sorted(cone_levels.items()):
                print(f"  {level:20}  {function:{width}}  {cells:8,}")
            print()


if __name__ == "__main__":
    main()
