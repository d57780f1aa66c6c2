#!/usr/bin/env python3
import re
import sys


def read_outline(path):
    die = None
    pins = {}
    rows = []
    pin = None
    with open(path) as def_file:
        section = None
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "ROW":
                rows.append(" ".join(words[2:]))
            elif words[0] == "PINS":
                section = "pins"
            elif words[0] == "END" and section == "pins":
                break
            elif section == "pins":
                if words[0] == "-":
                    pin = words[1]
                    pins[pin] = {"net": words[words.index("NET") + 1] if "NET" in words else None}
                for key in ("LAYER", "PLACED", "FIXED", "DIRECTION", "USE"):
                    match = re.search(r"\+ %s ([^+;]+)" % key, line)
                    if match and pin is not None:
                        pins[pin].setdefault(key, []).append(match.group(1).strip())
    if die is None or not pins:
        raise SystemExit(f"{path}: no DIEAREA or PINS section")
    return die, sorted(rows), pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_outline.py FIRST.def SECOND.def")
    first, second = (read_outline(path) for path in sys.argv[1:])
    faults = []
    if first[0] != second[0]:
        faults.append(f"die area {first[0]} against {second[0]}")
    if first[1] != second[1]:
        faults.append(f"rows differ ({len(first[1])} against {len(second[1])})")
    for name in sorted(set(first[2]) | set(second[2])):
        if name not in first[2] or name not in second[2]:
            faults.append(f"pin {name} only in one layout")
        elif first[2][name] != second[2][name]:
            faults.append(f"pin {name}: {first[2][name]} against {second[2][name]}")
    for fault in faults:
        print("FAIL ", fault)
    print(f"outline: {len(first[2])} pins, die {first[0]}, {len(first[1])} rows; {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
