#!/usr/bin/env python3
"""Setup at SS and hold at FF through each net that the c1 change touches, and the level's
transition misses, before and after, from the two tables of flow/eco_c1_timing.tcl.

  eco_timing.py LEVEL C0.txt C1.txt
"""
import sys


def table(path):
    rows = {}
    transitions = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 3:
            rows[fields[0]] = fields[1:]
        elif len(fields) == 2 and fields[0] == "transition_violations":
            transitions = int(fields[1])
    if transitions is None:
        sys.exit(f"eco_timing: {path} has no count of transition violations")
    return rows, transitions


def worst(values):
    numbers = [float(value) for value in values if value != "-"]
    return f"{min(numbers):.1f}" if numbers else "-"


def main():
    level, before_path, after_path = sys.argv[1:4]
    before, before_transitions = table(before_path)
    after, after_transitions = table(after_path)
    names = sorted(set(before) | set(after))
    print(f"{level}: slack in ps through each net that c1 reroutes (- where no timed path runs)")
    print()
    print(f"{'net':<28} {'setup SS c0':>12} {'setup SS c1':>12} {'hold FF c0':>11} {'hold FF c1':>11}")
    for name in names:
        old = before.get(name, ["-", "-"])
        new = after.get(name, ["-", "-"])
        print(f"{name:<28} {old[0]:>12} {new[0]:>12} {old[1]:>11} {new[1]:>11}")
    print()
    print(f"{'worst':<28} {worst(row[0] for row in before.values()):>12} {worst(row[0] for row in after.values()):>12} "
          f"{worst(row[1] for row in before.values()):>11} {worst(row[1] for row in after.values()):>11}")
    print(f"{'transition violations':<28} {before_transitions:>12} {after_transitions:>12}")
    misses = [name for name, row in after.items() if any(value != "-" and float(value) < 0 for value in row)]
    if misses:
        sys.exit(f"eco_timing: {level} misses timing through {', '.join(sorted(misses))}")
    if after_transitions:
        sys.exit(f"eco_timing: {level} has {after_transitions} transition violations after c1")


if __name__ == "__main__":
    main()
