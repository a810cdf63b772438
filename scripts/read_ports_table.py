#!/usr/bin/env python3
"""Write the read-port table of doc/read_ports.rst from a routed timing report.

Reads the '=== read ports' section that flow/report_routed.tcl writes (make timing-routed, in
build/bcid/reports/timing_routed.txt) and prints it as an reStructuredText list-table. Fails when the
section is missing, a line does not parse, or any of the 24 groups is absent.
"""
import re
import sys

LANES = 4
READS = ["bound step 1", "bound step 2", "bound step 3", "bound step 4", "bound step 5", "coef"]
ROW = re.compile(r"^lane (\d+) (bound step \d|coef)\s+(\d+)\s+(-?\d+\.\d)\s+(\d+\.\d)\s+(\d+\.\d)$")


def read_section(path):
    rows = {}
    with open(path) as file:
        lines = file.read().splitlines()
    try:
        start = lines.index("=== read ports")
    except ValueError:
        sys.exit(f"read_ports_table: no read-port section in {path}")
    if not lines[start + 1].startswith("read port"):
        sys.exit(f"read_ports_table: no header after the section title in {path}")
    for line in lines[start + 2:]:
        if not line.strip():
            break
        match = ROW.match(line.strip())
        if not match:
            sys.exit(f"read_ports_table: cannot parse '{line}'")
        lane, read, flops, slack, cell, wire = match.groups()
        rows[(int(lane), read)] = (int(flops), float(slack), float(cell), float(wire))
    missing = [f"lane {lane} {read}" for lane in range(LANES) for read in READS if (lane, read) not in rows]
    if missing:
        sys.exit(f"read_ports_table: missing {', '.join(missing)}")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: read_ports_table.py TIMING_ROUTED_TXT TITLE")
    rows = read_section(sys.argv[1])
    print(f".. list-table:: {sys.argv[2]}")
    print("   :header-rows: 1")
    print()
    for head in ["Lane", "Read", "Endpoints", "Slack (ps)", "Cell (ps)", "Wire (ps)"]:
        print(f"   {'* -' if head == 'Lane' else '  -'} {head}")
    for lane in range(LANES):
        for read in READS:
            flops, slack, cell, wire = rows[(lane, read)]
            name = "coefficient set" if read == "coef" else read
            print(f"   * - {lane}")
            print(f"     - {name}")
            print(f"     - {flops}")
            print(f"     - {slack:+.1f}")
            print(f"     - {cell:.1f}")
            print(f"     - {wire:.1f}")
    worst = min(rows.items(), key=lambda item: item[1][1])
    (lane, read), (flops, slack, cell, wire) = worst
    print(f"\nread_ports_table: worst lane {lane} {read} {slack:+.1f} ps", file=sys.stderr)
    if any(value[1] < 0 for value in rows.values()):
        sys.exit("read_ports_table: a group has negative slack")


if __name__ == "__main__":
    main()
