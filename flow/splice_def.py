# Splice of rerouted nets into a DEF

import re
import sys

patched_path, routed_path, nets_path, out_path = sys.argv[1:5]


def fail(message):
    print(f"splice: FAIL, {message}", flush=True)
    sys.exit(1)


def read_lines(path):
    with open(path) as file:
        return file.read().split("\n")


def find_section(lines, keyword, path):
    start = next((index for index, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == "END " + keyword), None)
    if start is None or end is None or end < start:
        fail(f"no {keyword} section in {path}")
    return start, end


def read_entries(lines, start, end, keyword, path):
    entries = {}
    order = []
    index = start + 1
    while index < end:
        if not lines[index].strip():
            index += 1
            continue
        if not lines[index].lstrip().startswith("- "):
            fail(f"unreadable line {index + 1} in {keyword} of {path}: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"entry at line {first + 1} of {path} has no end")
        name = lines[first].split()[1]
        if name in entries:
            fail(f"{name} stands twice in {keyword} of {path}")
        entries[name] = lines[first:index + 1]
        order.append(name)
        index += 1
    return entries, order


def connections(entry):
    text = " ".join(entry)
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def is_routed(entry):
    return re.search(r"\+ (?:ROUTED|FIXED|COVER)\b", " ".join(entry)) is not None


# Read both DEFs and the net list
patched = read_lines(patched_path)
routed = read_lines(routed_path)
with open(nets_path) as file:
    route_names = [line.strip() for line in file if line.strip()]
if not route_names:
    fail(f"{nets_path} lists no net")
print(f"splice: {len(route_names)} nets to take from {routed_path}", flush=True)

# Check that placement and pins are the same
for keyword in ("COMPONENTS", "PINS"):
    patched_start, patched_end = find_section(patched, keyword, patched_path)
    routed_start, routed_end = find_section(routed, keyword, routed_path)
    if patched[patched_start:patched_end] != routed[routed_start:routed_end]:
        fail(f"{keyword} differ between {patched_path} and {routed_path}")
    print(f"splice: {keyword} equal, {patched_end - patched_start - 1} lines", flush=True)

# Take the routed entries of the listed nets
patched_start, patched_end = find_section(patched, "NETS", patched_path)
patched_nets, patched_order = read_entries(patched, patched_start, patched_end, "NETS", patched_path)
routed_start, routed_end = find_section(routed, "NETS", routed_path)
routed_nets, _ = read_entries(routed, routed_start, routed_end, "NETS", routed_path)
print(f"splice: {len(patched_nets)} nets in {patched_path}, {len(routed_nets)} in {routed_path}", flush=True)
for name in route_names:
    if name not in patched_nets or name not in routed_nets:
        fail(f"{name} is missing from {patched_path if name not in patched_nets else routed_path}")
    if not is_routed(routed_nets[name]):
        fail(f"{name} has no wires in {routed_path}")
    if connections(patched_nets[name]) != connections(routed_nets[name]):
        fail(f"{name} connects other pins in {routed_path}")
    patched_nets[name] = routed_nets[name]

# Add the router's new vias
# A via of the same name must have the same definition in both.
via_lines = []
routed_vias = {}
if any(line.startswith("VIAS ") for line in routed):
    routed_start, routed_end = find_section(routed, "VIAS", routed_path)
    routed_vias, routed_via_order = read_entries(routed, routed_start, routed_end, "VIAS", routed_path)
vias_start, vias_end = find_section(patched, "VIAS", patched_path)
patched_vias, patched_via_order = read_entries(patched, vias_start, vias_end, "VIAS", patched_path)
added_vias = 0
for name, entry in routed_vias.items():
    if name in patched_vias:
        if " ".join(" ".join(entry).split()) != " ".join(" ".join(patched_vias[name]).split()):
            fail(f"via {name} has another definition in {routed_path}")
        continue
    patched_vias[name] = entry
    patched_via_order.append(name)
    added_vias += 1
for name in patched_via_order:
    via_lines.extend(patched_vias[name])

# Check that every rule named by a spliced net is defined
rules = set()
if any(line.startswith("NONDEFAULTRULES ") for line in patched):
    rules_start, rules_end = find_section(patched, "NONDEFAULTRULES", patched_path)
    rules = {line.split()[1] for line in patched[rules_start + 1:rules_end] if line.lstrip().startswith("- ")}
for name in route_names:
    for rule in re.findall(r"\+ NONDEFAULTRULE (\S+)", " ".join(patched_nets[name])):
        if rule not in rules:
            fail(f"{name} names rule {rule}, which {patched_path} does not define")

# Write the spliced DEF
net_lines = []
for name in patched_order:
    net_lines.extend(patched_nets[name])
spliced = (patched[:vias_start] + [f"VIAS {len(patched_via_order)} ;"] + via_lines + patched[vias_end:patched_start]
           + [patched[patched_start]] + net_lines + patched[patched_end:])
with open(out_path, "w") as file:
    file.write("\n".join(spliced))
print(f"splice: {len(route_names)} nets spliced, {added_vias} vias added, every other net kept as it was; "
      f"wrote {out_path}", flush=True)
