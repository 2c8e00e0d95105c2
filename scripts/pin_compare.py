#!/usr/bin/env python3
# Pin positions of two revisions: pin_compare.py FIRST.pins SECOND.pins (from scripts/pin_order.tcl)
import sys


def read(path):
    die = None
    pins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "die" and len(words) == 5:
                die = [float(word) for word in words[1:]]
            elif len(words) == 5 and words[0] in ("north", "south", "east", "west"):
                pins[words[1]] = (words[0], float(words[2]), float(words[3]))
            else:
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
    if die is None or not pins:
        sys.exit(f"{path}: no die line or no pins")
    return die, pins


def main(first_path, second_path):
    first_die, first = read(first_path)
    second_die, second = read(second_path)
    shift = second_die[2] - first_die[2]
    errors = []
    if set(first) != set(second):
        errors.append(f"pins differ: only in {first_path}: {sorted(set(first) - set(second))[:10]}, "
                      f"only in {second_path}: {sorted(set(second) - set(first))[:10]}")
    for name in sorted(set(first) & set(second)):
        old, new = first[name], second[name]
        if old[0] != new[0]:
            errors.append(f"{name} moved from the {old[0]} edge to the {new[0]} edge")
        elif old[0] != "east" and (abs(old[1] - new[1]) > 0.0005 or abs(old[2] - new[2]) > 0.0005):
            errors.append(f"{name} ({old[0]}) moved from ({old[1]:.3f}, {old[2]:.3f}) to ({new[1]:.3f}, {new[2]:.3f})")
        elif old[0] == "east" and abs(new[1] - old[1] - shift) > 0.0005:
            errors.append(f"{name} (east) moved by {new[1] - old[1]:.3f} um, the edge by {shift:.3f} um")
    east_first = [name for name, _ in sorted(((n, p) for n, p in first.items() if p[0] == "east"), key=lambda item: -item[1][2])]
    east_second = [name for name, _ in sorted(((n, p) for n, p in second.items() if p[0] == "east"), key=lambda item: -item[1][2])]
    if east_first != east_second:
        errors.append("east pins changed their order")
    counts = {edge: sum(1 for pin in first.values() if pin[0] == edge) for edge in ("north", "east", "south", "west")}
    print(f"pin_compare: {len(first)} pins ({counts}), east edge moved {shift:.3f} um")
    for error in errors[:50]:
        print(f"  {error}")
    print(f"pin_compare: {'FAIL' if errors else 'PASS'} ({len(errors)} moved or reordered)")
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: pin_compare.py FIRST.pins SECOND.pins")
    sys.exit(main(sys.argv[1], sys.argv[2]))
