# Layout digest of the final DEF and GDS

import argparse
import hashlib
import os
import re
import sys
import time

import klayout.db as db

LAYERS = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(0, 9)]
LINE = re.compile(r"^(base) components (\d+) sha256 ([0-9a-f]{64})$|^([MV]\d) shapes (\d+) sha256 ([0-9a-f]{64})$")
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class DigestError(Exception):
    pass


def report(message):
    print(f"layout_digest: {message}", flush=True)


def kit_layers(tech_file):
    with open(tech_file) as file:
        text = file.read()
    match = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not match:
        raise DigestError(f"no LEF/DEF layer map in {tech_file}")
    numbers = {name: (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", match.group(1))}
    missing = [name for name in LAYERS if name not in numbers]
    if missing:
        raise DigestError(f"{tech_file} does not name {', '.join(missing)}")
    return {name: numbers[name] for name in LAYERS}


def component_record(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DigestError(f"cannot parse component '{' '.join(tokens)}'")
    name, master = tokens[1], tokens[2]
    place = None
    for index, token in enumerate(tokens):
        if token != "+" or index + 1 >= len(tokens):
            continue
        keyword = tokens[index + 1]
        if keyword in PLACEMENTS:
            fields = tokens[index + 2:index + 7]
            if place or len(fields) != 5 or fields[0] != "(" or fields[3] != ")":
                raise DigestError(f"cannot parse the placement of {name}")
            place = (fields[1], fields[2], fields[4], keyword)
        elif keyword == "UNPLACED":
            if place:
                raise DigestError(f"cannot parse the placement of {name}")
            place = ("-", "-", "-", keyword)
    if place is None:
        place = ("-", "-", "-", "UNPLACED")
    return name, " ".join((name, master) + place)


def read_components(def_file):
    design = None
    expected = None
    records = {}
    tokens = []
    with open(def_file) as file:
        for line in file:
            if expected is None:
                words = line.split()
                if words[:1] == ["DESIGN"] and len(words) >= 2:
                    design = words[1]
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise DigestError(f"cannot parse '{line.strip()}' in {def_file}")
                    expected = int(words[1])
                continue
            if line.strip() == "END COMPONENTS":
                break
            if '"' in line:
                raise DigestError(f"cannot parse quoted text in component '{line.strip()}'")
            for token in line.split():
                if token != ";":
                    tokens.append(token)
                    continue
                name, record = component_record(tokens)
                if name in records:
                    raise DigestError(f"component {name} appears twice in {def_file}")
                records[name] = record
                tokens = []
        else:
            raise DigestError(f"no complete COMPONENTS section in {def_file}")
    if tokens:
        raise DigestError(f"unterminated component '{' '.join(tokens)}' in {def_file}")
    if design is None:
        raise DigestError(f"no DESIGN statement in {def_file}")
    if len(records) != expected:
        raise DigestError(f"{def_file} declares {expected} components and lists {len(records)}")
    return design, sorted(records.values())


def digest_lines(lines):
    checksum = hashlib.sha256()
    for line in lines:
        checksum.update(line.encode())
        checksum.update(b"\n")
    return checksum.hexdigest()


def layer_records(layout, top, cells, layer_index):
    records = []
    shapes = db.RecursiveShapeIterator(layout, top, layer_index)
    shapes.unselect_all_cells()
    shapes.select_cells(cells)
    while not shapes.at_end():
        shape = shapes.shape()
        transform = shapes.trans()
        if shape.is_box() or shape.is_path() or shape.is_polygon() or shape.is_simple_polygon():
            records.append(str(shape.polygon.transformed(transform)))
        elif shape.is_text():
            records.append(f"text {shape.text.transformed(transform)}")
        else:
            raise DigestError(f"unexpected shape {shape} in cell {layout.cell(shapes.cell_index()).name}")
        shapes.next()
    records.sort()
    return records


def layout_digest(def_file, gds_file, tech_file):
    numbers = kit_layers(tech_file)
    digest = {}

    # Hash the base from the DEF components
    start = time.time()
    report(f"reading the components of {def_file}")
    design, records = read_components(def_file)
    digest["base"] = ("components", len(records), digest_lines(records))
    report(f"base {len(records)} components, {time.time() - start:.0f} s")

    # Read the stream
    start = time.time()
    report(f"reading {gds_file}")
    layout = db.Layout()
    layout.read(os.path.abspath(gds_file))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        raise DigestError(f"{gds_file} has top cells {[cell.name for cell in tops]}, not {design} alone")
    top = tops[0]

    # Take the top cell with its via cells
    # The streamed DEF keeps every via as an instance of a VIA_ cell, so the via layers live in those cells.
    # Library cells and macros are left out, because the base line names their masters and places.
    cells = [top.cell_index()] + [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    report(f"{design} and {len(cells) - 1} via cells read in {time.time() - start:.0f} s")

    # Hash each routing and via layer
    for name in LAYERS:
        start = time.time()
        layer_index = layout.find_layer(*numbers[name])
        records = [] if layer_index is None else layer_records(layout, top, cells, layer_index)
        digest[name] = ("shapes", len(records), digest_lines(records))
        report(f"{name} ({numbers[name][0]}/{numbers[name][1]}) {len(records)} shapes, {time.time() - start:.0f} s")
    return digest


def format_line(name, entry):
    unit, count, value = entry
    return f"{name} {unit} {count} sha256 {value}"


def read_record(path):
    record = {}
    with open(path) as file:
        lines = file.read().splitlines()
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise DigestError(f"cannot parse '{line}' in {path}")
        if match.group(1):
            name, unit, count, value = match.group(1), "components", match.group(2), match.group(3)
        else:
            name, unit, count, value = match.group(4), "shapes", match.group(5), match.group(6)
        if name in record:
            raise DigestError(f"{name} appears twice in {path}")
        if name not in LAYERS and name != "base":
            raise DigestError(f"unknown line {name} in {path}")
        record[name] = (unit, int(count), value)
    missing = [name for name in ["base"] + LAYERS if name not in record]
    if missing:
        raise DigestError(f"{path} has no line for {', '.join(missing)}")
    return record


def main():
    parser = argparse.ArgumentParser(prog="layout_digest.py")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--output", help="digest file to write")
    parser.add_argument("--check", metavar="RECORD", help="recorded digest to compare with")
    parser.add_argument("--source", help="what the files are, for the header line")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/KLayout/asap7.lyt"))
    arguments = parser.parse_args()

    try:
        # Read the record first, to fail early on a bad one
        record = read_record(arguments.check) if arguments.check else None
        started = time.time()
        digest = layout_digest(arguments.def_file, arguments.gds_file, arguments.tech)
        report(f"digest took {time.time() - started:.0f} s")
    except (DigestError, OSError, RuntimeError) as error:
        report(f"FAIL, {error}")
        return 2

    # Write the digest
    source = arguments.source or os.path.dirname(arguments.def_file) or "."
    header = (f"# Layout digest of {source}: {os.path.basename(arguments.def_file)} and "
              f"{os.path.basename(arguments.gds_file)}, written by scripts/layout_digest.py with klayout {db.__version__}")
    lines = [header] + [format_line(name, digest[name]) for name in ["base"] + LAYERS]
    if arguments.output:
        with open(arguments.output, "w") as file:
            file.write("\n".join(lines) + "\n")
        report(f"wrote {arguments.output}")
    elif not arguments.check:
        print("\n".join(lines))
    if record is None:
        return 0

    # Compare with the record
    differing = []
    for name in ["base"] + LAYERS:
        if record[name] != digest[name]:
            differing.append(name)
            report(f"{name} differs, recorded '{format_line(name, record[name])}', now '{format_line(name, digest[name])}'")
    if differing:
        report(f"FAIL, differs from {arguments.check} in {' '.join(differing)}")
        return 1
    report(f"PASS, every line matches {arguments.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
