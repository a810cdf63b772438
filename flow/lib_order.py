#!/usr/bin/env python3
"""Put the timing groups of each pin of a Liberty file in a fixed order.

write_timing_model writes a pin's timing() groups in an order that changes from run to run (ctl_rst_n's
setup arcs to clk and ctl_clk came out in either order in two runs on one database), so a rebuilt model
would not equal the committed one. This sorts each run of sibling timing() groups by related pin and
timing type, and changes nothing else. Used by flow/views.tcl; rewrites the file in place.
"""
import re
import sys


def group_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit("lib_order: unbalanced braces")


def key(block):
    text = "".join(block)
    pin = re.search(r'related_pin\s*:\s*"([^"]*)"', text)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    # Liberty's defaults: no related pin (a clock tree path), and combinational; the text breaks ties
    return (pin.group(1) if pin else "", kind.group(1) if kind else "combinational", text)


def main():
    path = sys.argv[1]
    with open(path) as file:
        lines = file.readlines()
    if sum(line.count("{") for line in lines) != sum(line.count("}") for line in lines):
        sys.exit("lib_order: unbalanced braces")
    out = []
    index = 0
    moved = 0
    while index < len(lines):
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            out.append(lines[index])
            index += 1
            continue
        # collect the run of sibling timing groups
        blocks = []
        while index < len(lines) and re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            end = group_end(lines, index)
            blocks.append(lines[index:end + 1])
            index = end + 1
        ordered = sorted(blocks, key=key)
        moved += ordered != blocks
        for block in ordered:
            out.extend(block)
    with open(path, "w") as file:
        file.writelines(out)
    print(f"lib_order: {path}, {moved} pins reordered")


if __name__ == "__main__":
    main()
