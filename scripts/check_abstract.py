#!/usr/bin/env python3
import re
import sys

COVERED_LAYERS = ["met1", "met2", "met3", "met4"]
OPEN_LAYER = "met5"


def snap(values):
    return tuple(round(float(value), 3) for value in values)


def read_lef(path):
    size, pins, obstructions = None, {}, {}
    pin, layer, section = None, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = snap([words[1], words[3]])
        elif words[0] == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section == "pin" and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = words[1]
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section == "pin":
            pins[pin]["shapes"].add((layer, snap(words[1:5])))
        elif words[0] == "RECT" and section == "obs":
            obstructions.setdefault(layer, set()).add(snap(words[1:5]))
    if size is None or not pins:
        raise SystemExit(f"FAIL {path}: no SIZE or no PIN")
    return size, pins, obstructions


def place(box, origin, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    points = [turn(x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in points]
    ys = [y + origin[1] for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    unit, die, pins, stripes, routed_open_layer = None, None, {}, [], 0
    section, pin, shapes = None, None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            unit = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(word) / unit for word in re.findall(r"-?\d+", line)]
        elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": set()}
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pins[pin][key.lower()] = words[words.index(key) + 1]
            for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                shapes.append((match.group(1), [float(value) / unit for value in match.groups()[1:]]))
            match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                origin = (float(match.group(1)) / unit, float(match.group(2)) / unit)
                for layer, box in shapes:
                    pins[pin]["shapes"].add((layer, snap(place(box, origin, match.group(3)))))
                shapes = []
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            # stripes end flush with their end points
            match = re.search(r"(?:ROUTED|NEW) %s (\d+) .*\( (\d+) (\d+) \) \( (\S+) (\S+) \)" % OPEN_LAYER, line)
            if match:
                half = float(match.group(1)) / unit / 2
                x0, y0 = float(match.group(2)) / unit, float(match.group(3)) / unit
                x1 = x0 if match.group(4) == "*" else float(match.group(4)) / unit
                y1 = y0 if match.group(5) == "*" else float(match.group(5)) / unit
                if y0 == y1:
                    stripes.append((net, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
                else:
                    stripes.append((net, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
        elif section == "NETS" and f" {OPEN_LAYER} " in line:
            routed_open_layer += 1
    if die is None or not pins:
        raise SystemExit(f"FAIL {path}: no DIEAREA or no PINS")
    return die, pins, stripes, routed_open_layer


def inside(box, outer):
    return outer[0] - 1e-3 <= box[0] and outer[1] - 1e-3 <= box[1] and box[2] <= outer[2] + 1e-3 and box[3] <= outer[3] + 1e-3


def overlaps(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def check_pair(lef_path, def_path, faults):
    size, lef_pins, obstructions = read_lef(lef_path)
    die, def_pins, stripes, routed_open_layer = read_def(def_path)
    label = lef_path

    # size and pins against the layout
    if die[:2] != [0, 0] or size != snap([die[2] - die[0], die[3] - die[1]]):
        faults.append(f"{label}: size {size} against die {die}")
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins or name not in def_pins:
            faults.append(f"{label}: pin {name} only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"{label}: pin {name} is {lef_pin['direction']}, {def_pin['direction']} in the DEF")
        if lef_pin["shapes"] != def_pin["shapes"]:
            extra = sorted(lef_pin["shapes"] - def_pin["shapes"])[:2]
            missing = sorted(def_pin["shapes"] - lef_pin["shapes"])[:2]
            faults.append(f"{label}: pin {name} shapes differ, LEF only {extra}, DEF only {missing}")

    # obstructions over the whole block on the routing layers, none over the supply pins
    block = (0.0, 0.0) + size
    for layer in COVERED_LAYERS:
        if not any(inside(block, box) for box in obstructions.get(layer, ())):
            faults.append(f"{label}: {layer} obstruction does not cover the block {block}")
    supply_shapes = [(name, box) for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")
                     for layer, box in pin["shapes"] if layer == OPEN_LAYER]
    if not supply_shapes:
        faults.append(f"{label}: no supply pin on {OPEN_LAYER}")
    for box in obstructions.get(OPEN_LAYER, ()):
        for name, shape in supply_shapes:
            if overlaps(box, shape):
                faults.append(f"{label}: {OPEN_LAYER} obstruction {box} covers {name} at {shape}")
                break

    # the open layer must hold nothing of the block but those pins
    if routed_open_layer:
        faults.append(f"{def_path}: {routed_open_layer} signal route lines on {OPEN_LAYER}")
    for net, box in stripes:
        if not any(name == net and inside(box, shape) for name, shape in supply_shapes):
            faults.append(f"{def_path}: {net} stripe {box} on {OPEN_LAYER} is no pin of the abstract")
    print(f"{label}: {len(lef_pins)} pins against {def_path}, size {size[0]} x {size[1]} um, "
          f"{len(supply_shapes)} supply shapes open on {OPEN_LAYER}, {len(stripes)} stripes, "
          f"obstructions on {', '.join(sorted(obstructions))}")
    return size, lef_pins, obstructions


def main():
    if len(sys.argv) not in (3, 5):
        raise SystemExit("usage: check_abstract.py FIRST.lef FIRST.def [SECOND.lef SECOND.def]")
    faults = []
    abstracts = [check_pair(sys.argv[index], sys.argv[index + 1], faults) for index in range(1, len(sys.argv), 2)]
    if len(abstracts) == 2 and abstracts[0] != abstracts[1]:
        first, second = abstracts
        if first[0] != second[0]:
            faults.append(f"sizes differ: {first[0]} against {second[0]}")
        for name in sorted(set(first[1]) | set(second[1])):
            if first[1].get(name) != second[1].get(name):
                faults.append(f"pin {name} differs between {sys.argv[1]} and {sys.argv[3]}")
        if first[2] != second[2]:
            faults.append(f"obstructions differ between {sys.argv[1]} and {sys.argv[3]}")
    for fault in faults:
        print("FAIL", fault)
    print(f"abstract check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
