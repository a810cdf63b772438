# Layout faults for the digest check

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_digest import kit_layers

PLACED = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;\s*)$")


def report(message):
    print(f"digest_faults: {message}", flush=True)


parser = argparse.ArgumentParser(prog="digest_faults.py")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("output_dir")
parser.add_argument("--layer", default="M3")
parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                   "platforms/asap7/KLayout/asap7.lyt"))
arguments = parser.parse_args()
os.makedirs(arguments.output_dir, exist_ok=True)

# Move the first placed logic cell one site east
# Fill and tap cells are passed over so that the moved cell is one that carries a net.
moved_def = os.path.join(arguments.output_dir, "moved_component.def")
site = None
moved = None
with open(arguments.def_file) as source, open(moved_def, "w") as target:
    for line in source:
        words = line.split()
        if site is None and words[:1] == ["ROW"] and "STEP" in words:
            site = int(words[words.index("STEP") + 1])
        match = PLACED.match(line) if moved is None and site else None
        if match and not match.group(3).startswith(("FILLER", "TAPCELL")):
            x = int(match.group(4)) + site
            line = f"{match.group(1)}{x} {match.group(5)}{match.group(6)}"
            moved = f"{match.group(2)} ({match.group(3)}) from x {match.group(4)} to {x}"
        target.write(line)
if moved is None:
    sys.exit(f"digest_faults: no placed logic cell found in {arguments.def_file}")
report(f"moved {moved}, one site of {site} units")
report(f"wrote {moved_def}")

# Read the stream
report(f"reading {arguments.gds_file}")
layout = db.Layout()
layout.read(os.path.abspath(arguments.gds_file))
top = layout.top_cells()[0]
number = kit_layers(arguments.tech)[arguments.layer]
layer_index = layout.find_layer(*number)
if layer_index is None:
    sys.exit(f"digest_faults: {arguments.gds_file} has no {arguments.layer} layer")

# Move the lowest leftmost wire of the layer by 1 nm
# One manufacturing grid step is the smallest change that a mask can carry.
shapes = top.shapes(layer_index)
wires = [shape for shape in shapes.each() if shape.is_path()]
if not wires:
    sys.exit(f"digest_faults: no {arguments.layer} wire in the top cell of {arguments.gds_file}")
wire = min(wires, key=lambda shape: (shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top))
step = round(0.001 / layout.dbu)
before = wire.bbox()
wire = shapes.transform(wire, db.Trans(step, 0))
report(f"moved the {arguments.layer} wire at {before} to {wire.bbox()}")

# Write the faulty stream
moved_gds = os.path.join(arguments.output_dir, "moved_wire.gds")
layout.write(moved_gds)
report(f"wrote {moved_gds}")
