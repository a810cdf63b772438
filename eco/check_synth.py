#!/usr/bin/env python3
"""Synthesis check of the patched copy"""
import argparse
import re
import sys
from pathlib import Path

# Registers, clock gates and macros: the patch must keep every one of them
KEPT = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)")
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
CELL = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\w+|fake\w+)$")
AREA = re.compile(r"Chip area for module '\\bcid': ([\d.]+)")

failures = []


def fail(message):
    print(f"check_synth: {message}")
    failures.append(message)


def read(path, what):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read the {what}: {error}")
        return None


def warnings_of(text):
    return {re.sub(r"\d+", "N", line.strip()) for line in text.splitlines() if "Warning:" in line}


def stat_of(text, path):
    total, cells, area = None, {}, None
    for line in text.splitlines():
        if match := CELLS.match(line):
            total = int(match[1])
        elif match := CELL.match(line):
            cells[match[2]] = int(match[1])
        elif match := AREA.search(line):
            area = float(match[1])
    if total is None or not cells or area is None:
        fail(f"{path} has no cell count, cell list or area")
        return None
    if sum(cells.values()) != total:
        fail(f"{path}: the cell list adds up to {sum(cells.values())}, not {total}")
    return total, cells, area


def main():
    parser = argparse.ArgumentParser()
    for name in ("log", "check", "stat", "base-log", "base-stat"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()

    # Check the log
    print(f"check_synth: reading {args.log}")
    log, base_log = read(args.log, "synthesis log"), read(args.base_log, "base synthesis log")
    if log is not None:
        if not re.search(r"^End of script\.", log, re.M):
            fail(f"{args.log} does not reach the end of the script")
        for line in re.findall(r"^ERROR.*", log, re.M):
            fail(f"{args.log}: {line}")
        if base_log is not None:
            for warning in sorted(warnings_of(log) - warnings_of(base_log)):
                fail(f"a warning that the base synthesis did not give: {warning}")

    # Check the mapped netlist
    check = read(args.check, "netlist check")
    if check is not None and not re.search(r"^Found and reported 0 problems\.$", check, re.M):
        fail(f"{args.check} does not report 0 problems")

    # Compare the cell counts
    print(f"check_synth: comparing {args.stat} with {args.base_stat}")
    stat, base_stat = read(args.stat, "statistics"), read(args.base_stat, "base statistics")
    eco = stat_of(stat, args.stat) if stat is not None else None
    base = stat_of(base_stat, args.base_stat) if base_stat is not None else None
    if eco and base:
        print(f"{'':24}{'base':>10}{'patched':>10}{'change':>10}")
        print(f"{'cells':24}{base[0]:>10}{eco[0]:>10}{eco[0] - base[0]:>+10}")
        print(f"{'area (um2)':24}{base[2]:>10.1f}{eco[2]:>10.1f}{eco[2] - base[2]:>+10.1f}")
        kept = sorted(name for name in base[1].keys() | eco[1].keys() if KEPT.match(name))
        for name in kept:
            before, after = base[1].get(name, 0), eco[1].get(name, 0)
            print(f"{name:24}{before:>10}{after:>10}{after - before:>+10}")
            if before != after:
                fail(f"{name}: {before} in the base, {after} in the patched netlist")
        if not kept:
            fail("neither netlist has a register")

    if failures:
        print(f"check_synth: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("check_synth: PASS")


main()
