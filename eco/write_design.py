#!/usr/bin/env python3
"""Design description of the patched copy"""
import json
import sys
from pathlib import Path

PATH_KEYS = ["files", "inc", "verilog", "spec", "model"]
BENCH_PATH_KEYS = ["files", "inc", "data"]


def fail(message):
    print(f"write_design: FAIL, {message}")
    sys.exit(1)


def moved(value, copy, key):
    if value is None:
        return None
    names = [value] if isinstance(value, str) else value
    for name in names:
        if not (copy / name).exists():
            fail(f"{key} names {name}, which the copy {copy} lacks")
    result = [str(copy / name) for name in names]
    return result[0] if isinstance(value, str) else result


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco/write_design.py COPY/design.json OUT.json")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    copy = source.parent
    if copy.is_absolute():
        fail(f"the copy {copy} must be given relative to the project's root")
    print(f"write_design: reading {source}")
    try:
        design = json.loads(source.read_text())
    except (OSError, ValueError) as error:
        fail(str(error))

    # Point the sources, model and specification at the copy
    for key in PATH_KEYS:
        if key in design:
            design[key] = moved(design[key], copy, key)
    bench = design.get("bench")
    if not isinstance(bench, dict):
        fail("the design has no bench")
    for key in BENCH_PATH_KEYS:
        if key in bench:
            bench[key] = moved(bench[key], copy, f"bench.{key}")

    # Point every run at the copy's cases
    # The bench opens tests/cases/NAME from the project's root, where sign-off runs it, so the
    # case name climbs back out of that folder into the copy.
    runs = []
    for entry in bench.get("plusargs") or []:
        words = []
        for word in entry.split():
            if word.startswith("+test="):
                name = word.removeprefix("+test=")
                if not (copy / "tests/cases" / f"{name}.program.hex").is_file():
                    fail(f"run {word} has no program in {copy}/tests/cases")
                word = f"+test=../../{copy}/tests/cases/{name}"
            words.append(word)
        runs.append(" ".join(words))
    if not runs:
        fail("the bench has no runs")
    bench["plusargs"] = runs

    target.write_text(json.dumps(design, indent=2) + "\n")
    print(f"write_design: wrote {target}, {len(design['files'])} RTL files and {len(runs)} runs from {copy}")


main()
