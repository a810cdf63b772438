#!/usr/bin/env python3
# Metal-only layout of the parity change

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from layout_digest import LAYERS, DigestError, read_record

MEMORY_LIMIT_KB = 8000000
TOP_LAYERS = ["M3", "M4", "M5", "M6", "M7"]
ROUNDS = 4
BATCH_NETS = 20


def say(message):
    print(f"eco-layout: {message}", flush=True)


def fail(message):
    print(f"eco-layout: FAIL, {message}", flush=True)
    sys.exit(1)


# Find the largest resident size in kB in a process group
def group_resident(group):
    largest = 0
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as file:
                fields = file.read().rsplit(")", 1)[1].split()
            if int(fields[2]) != group:
                continue
            with open(f"/proc/{entry}/status") as file:
                match = re.search(r"VmRSS:\s+(\d+)", file.read())
            largest = max(largest, int(match.group(1)) if match else 0)
        except (OSError, IndexError, ValueError):
            continue
    return largest


# Run a command, echo and log its lines, and stop it past the memory limit or at a line that matches stop
# Returns the exit code, why it was stopped, if it was, and its peak resident size in kB.
def run(command, log, environment=None, stop=None, echo=True):
    os.makedirs(os.path.dirname(log), exist_ok=True)
    environment = dict(os.environ, **(environment or {}))
    stopped = [None, 0]
    with open(log, "w") as file:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment, start_new_session=True)

        # Poll the largest resident size in the session's process group and stop the group past the limit
        def watch():
            while process.poll() is None:
                resident = group_resident(process.pid)
                stopped[1] = max(stopped[1], resident)
                if resident > MEMORY_LIMIT_KB and stopped[0] is None:
                    stopped[0] = f"passed {MEMORY_LIMIT_KB // 1000000} GB resident"
                    os.killpg(process.pid, 9)
                time.sleep(2)

        watcher = threading.Thread(target=watch, daemon=True)
        watcher.start()
        for line in process.stdout:
            if echo:
                print(line, end="", flush=True)
            file.write(line)
            if stop and stopped[0] is None and re.search(stop, line):
                stopped[0] = line.strip()
                say(f"stopping {os.path.basename(command[-1])} at: {line.strip()}")
                os.killpg(process.pid, 9)
        code = process.wait()
        watcher.join()
    if stopped[0] is None and stopped[1] > MEMORY_LIMIT_KB:
        stopped[0] = f"passed {MEMORY_LIMIT_KB // 1000000} GB resident"
    return code, stopped[0], stopped[1]


# Find the last error line of a log
def last_error(log):
    with open(log) as file:
        lines = file.read().splitlines()
    errors = [line for line in lines if re.match(r"^(Error|\[ERROR|eco-layout|splice: FAIL|.*: FAIL)", line)]
    return errors[-1].strip() if errors else (lines[-1].strip() if lines else "no output")


# Name an OpenROAD session
def openroad(script, threads):
    return ["openroad", "-no_init", "-threads", str(threads), "-exit", script]


# Route one batch of nets in a held-wire session of its own
# eco_route_held.tcl keeps its files in its build folder, so each batch gets one, with the range's guides.
def route_batch(arguments, folder, guide, input_def, names, environment):
    os.makedirs(os.path.join(folder, "reports"), exist_ok=True)
    if not os.path.exists(os.path.join(folder, "8_eco_patched.guide")):
        os.symlink(os.path.abspath(guide), os.path.join(folder, "8_eco_patched.guide"))
    nets_file = os.path.join(folder, "nets.txt")
    with open(nets_file, "w") as file:
        file.write("\n".join(names) + "\n")
    log = os.path.join(folder, "reports", "eco_held_route.log")
    code, stopped, peak = run(openroad("flow/eco_route_held.tcl", arguments.threads), log,
                              dict(environment, BUILD_DIR=folder, ECO_HELD_DEF=input_def, ECO_HELD_NETS=nets_file,
                                   ECO_HELD_CHECK="0"), stop=r"DRT-1231", echo=False)
    say(f"{folder}: {len(names)} nets, ended with {code}, peak {peak / 1e6:.1f} GB resident, log {log}")
    markers = []
    if not code and not stopped:
        with open(os.path.join(folder, "reports", "eco_held_markers.txt")) as file:
            markers = file.read().split()
    return code, stopped, log, nets_file, markers


# Route a round's nets in batches with every other wire held, each spliced before the next is routed
# The router's memory grows with the nets it routes: 166 nets passed 8 GB where 20 stayed under 5 GB. Each batch of
# neighbouring nets starts from the DEF with the batches before it spliced in, so that it holds their new wires.
# Batches routed side by side from one DEF met each other's new wires in 135 markers over 96 nets. A batch stopped past
# the memory limit is split in two and routed again. Returns the spliced DEF and the nets in the router's markers, or
# None and the reason for a failure.
def route_round(arguments, round_folder, guide, input_def, names, places, environment):
    names = sorted(names, key=lambda name: places.get(name, (0.0, 0.0))[::-1])
    queue = [(f"{index:02d}", names[start:start + BATCH_NETS])
             for index, start in enumerate(range(0, len(names), BATCH_NETS))]
    current = input_def
    marker_nets = []
    while queue:
        key, batch = queue.pop(0)
        batch_folder = os.path.join(round_folder, f"batch_{key}")
        code, stopped, log, nets_file, markers = route_batch(arguments, batch_folder, guide, current, batch, environment)
        if stopped and stopped.startswith("passed") and len(batch) > 1:
            half = len(batch) // 2
            say(f"batch {key} passed the memory limit, routed again as two batches")
            queue[:0] = [(key + "a", batch[:half]), (key + "b", batch[half:])]
            continue
        if stopped or code:
            return None, f"{stopped or last_error(log)}, see {log}"

        # Splice the batch
        spliced = os.path.join(batch_folder, "8_eco_spliced.def")
        log = os.path.join(batch_folder, "reports", "splice.log")
        code, stopped, peak = run([sys.executable, "flow/splice_def.py", current,
                                   os.path.join(batch_folder, "8_eco_routed.def"), nets_file, spliced], log)
        if code or stopped:
            return None, f"{stopped or last_error(log)}, see {log}"
        current = spliced
        marker_nets.extend(name for name in markers if name not in marker_nets)
    return current, marker_nets


# Route the changed nets on M2 up to one layer, with every other wire held
# The rounds follow flow/eco.tcl: each round is routed, spliced into the DEF it started from and checked, and the
# nets of its markers go to the next round. The check is eco/check_held.tcl, which checks the round's nets tile by
# tile where flow/eco_route_held.tcl makes a call for each net. Returns the reason for a failure, or None.
def route_held(arguments, top):
    route = os.path.join(arguments.eco, "route")
    folder = os.path.join(route, f"M2-{top}")
    reports = os.path.join(folder, "reports")
    os.makedirs(reports, exist_ok=True)
    guide = os.path.join(folder, "8_eco_patched.guide")
    changed_nets = os.path.join(route, "reports", "eco_route_nets.txt")
    environment = {"NUM_THREADS": str(arguments.threads), "ECO_TOP_LAYER": top, "ECO_CHANGED_NETS": changed_nets,
                   "ECO_DONT_TOUCH": os.path.join(route, "reports", "eco_dont_touch.txt")}
    places = {}
    with open(os.path.join(route, "reports", "eco_route_places.txt")) as file:
        for line in file:
            name, x, y = line.split()
            places[name] = (float(x), float(y))
    with open(changed_nets) as file:
        names = file.read().split()
    input_def = os.path.join(folder, "8_eco_patched.def")
    spliced_def = None
    for round_number in range(1, ROUNDS + 1):
        say(f"M2-{top}: round {round_number}, {len(names)} nets to route")
        round_def, result = route_round(arguments, os.path.join(folder, f"round_{round_number}"), guide, input_def,
                                        names, places, environment)
        if round_def is None:
            return result
        next_nets = list(result)

        # Check the round's nets against every other wire
        nets_file = os.path.join(folder, f"round_{round_number}", "nets.txt")
        with open(nets_file, "w") as file:
            file.write("\n".join(names) + "\n")
        # The tiles are shared among sessions that run side by side
        def check(part):
            log = os.path.join(reports, f"eco_held_check_{round_number}_{part}.log")
            return log, run(openroad("eco/check_held.tcl", arguments.threads), log,
                            dict(environment, BUILD_DIR=folder, ECO_HELD_DEF=round_def, ECO_HELD_NETS=nets_file,
                                 ECO_CHECK_PART=f"{part}/{arguments.parallel}"), echo=False)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
            results = list(pool.map(check, range(arguments.parallel)))
        for part, (log, (code, stopped, peak)) in enumerate(results):
            say(f"M2-{top}: check {part} of round {round_number} ended with {code}, peak {peak / 1e6:.1f} GB resident")
            if code or stopped:
                return f"{stopped or last_error(log)}, see {log}"
            with open(os.path.join(reports, f"eco_held_markers_{part}.txt")) as file:
                next_nets.extend(name for name in file.read().split() if name not in next_nets)
        if not next_nets:
            spliced_def = round_def
            break
        say(f"M2-{top}: {len(next_nets)} nets in markers after round {round_number}, routed again")
        names = next_nets
        input_def = round_def
    if spliced_def is None:
        return f"markers left after {ROUNDS} rounds on {', '.join(next_nets)}"

    # Read the routed database and time it on its own extraction
    environment.update(BUILD_DIR=folder, ECO_ROUTED_DEF=spliced_def)
    log = os.path.join(reports, "routed_database.log")
    code, stopped, peak = run(openroad("eco/routed_database.tcl", arguments.threads), log, environment)
    if code or stopped:
        return stopped or last_error(log)
    return None


# Compare a digest with the start's record, line by line
def compare_digest(path, record_path):
    digest = read_record(path)
    record = read_record(record_path)
    names = ["base"] + LAYERS
    return [name for name in names if digest[name] != record[name]], [name for name in names if digest[name] == record[name]]


def main():
    parser = argparse.ArgumentParser(prog="layout.py")
    parser.add_argument("--base", default="build/bcid", help="build folder of the released layout")
    parser.add_argument("--eco", default="build/eco", help="build folder of the ECO, with the patched synthesis")
    parser.add_argument("--record", default="runs/release_1.1.digest", help="layout digest of the release")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--top-layers", default=" ".join(TOP_LAYERS), help="top routing layers to try, in order")
    parser.add_argument("--parallel", type=int, default=3, help="check sessions run side by side")
    arguments = parser.parse_args()
    start = time.time()
    base = {name: os.path.join(arguments.base, name) for name in ("9_final.odb", "9_final.def", "9_final.gds", "1_synth.v")}
    patched_netlist = os.path.join(arguments.eco, "1_synth.v")
    logs = os.path.join(arguments.eco, "logs")
    reports = os.path.join(arguments.eco, "reports")
    python = sys.executable

    # Check the inputs
    for path in list(base.values()) + [patched_netlist, arguments.record]:
        if not os.path.exists(path):
            fail(f"no {path}")

    # Remove what an earlier run wrote
    # A start that fails its check must leave no patched database behind.
    for name in os.listdir(arguments.eco):
        if name in ("8_patched.odb", "8_eco.odb") or name.startswith("9_final"):
            os.remove(os.path.join(arguments.eco, name))
    for name in ("map", "route"):
        shutil.rmtree(os.path.join(arguments.eco, name), ignore_errors=True)
    os.makedirs(reports, exist_ok=True)

    # Check the start against the release's digest
    # A rebuild at another thread count or from other scripts gives other wires, so the ECO would not describe the
    # masks made for the release.
    say(f"checking {arguments.base} against {arguments.record}")
    log = os.path.join(logs, "eco_start_digest.log")
    code, stopped, peak = run([python, "scripts/layout_digest.py", base["9_final.def"], base["9_final.gds"],
                               "--check", arguments.record, "--output", os.path.join(reports, "start.digest"),
                               "--source", arguments.base], log)
    if code == 1:
        fail(f"start {arguments.base} differs from {arguments.record} ({last_error(log).split(' in ')[-1]}), "
             f"stopped before patching")
    if code or stopped:
        fail(f"the start check did not run to its end ({stopped or last_error(log)}), stopped before patching")
    say("start matches the release record")

    # Map the patch onto spare cells of the final database and prove it
    log = os.path.join(logs, "eco_apply.log")
    code, stopped, peak = run([python, "eco/map_patch.py", "apply", "--database", base["9_final.odb"],
                               "--base", base["1_synth.v"], "--patched", patched_netlist,
                               "--work", os.path.join(arguments.eco, "map"),
                               "--output", os.path.join(arguments.eco, "8_patched.odb")], log)
    if code or stopped or not os.path.exists(os.path.join(arguments.eco, "8_patched.odb")):
        fail(f"the patch was not applied ({stopped or last_error(log)})")
    with open(os.path.join(arguments.eco, "map", "changed_nets.txt")) as file:
        changed = file.read().split()
    say(f"patch applied to spare cells, {len(changed)} nets changed their pins")

    # Route every net globally and write each range's guides for the changed nets
    tops = arguments.top_layers.split()
    log = os.path.join(logs, "eco_guides.log")
    environment = {"ECO_ROUTE_DIR": os.path.join(arguments.eco, "route"), "ECO_TOP_LAYERS": " ".join(tops),
                   "ECO_PATCHED": os.path.join(arguments.eco, "8_patched.odb"), "NUM_THREADS": str(arguments.threads),
                   "ECO_CHANGED_NETS": os.path.join(arguments.eco, "map", "changed_nets.txt")}
    code, stopped, peak = run(openroad("eco/route_guides.tcl", arguments.threads), log, environment)
    if code or stopped:
        fail(f"no guides for the held-wire route ({stopped or last_error(log)}); the fallback of a full reroute with "
             f"slew repaired by spare buffers alone is not implemented, so no ECO layout was written")

    # Route on as few layers as possible
    # eco/route_guides.tcl leaves out the ranges below the highest layer of the wires that the route replaces.
    with open(os.path.join(arguments.eco, "route", "reports", "eco_tops.txt")) as file:
        tops = file.read().split()
    chosen = None
    failures = []
    for top in tops:
        layer_start = time.time()
        say(f"routing the changed nets on M2 to {top} with every other wire held")
        reason = route_held(arguments, top)
        if reason is None:
            chosen = top
            say(f"M2-{top}: routed and timed in {time.time() - layer_start:.0f} s")
            break
        failures.append(f"M2-{top}: {reason}")
        say(f"M2-{top}: failed in {time.time() - layer_start:.0f} s, {reason}")
    with open(os.path.join(reports, "eco_route.txt"), "w") as file:
        file.write("\n".join(failures + ([f"M2-{chosen}: passed"] if chosen else [])) + "\n")
    if chosen is None:
        # The design review's fallback (E5) reroutes every signal wire and repairs slew with spare buffers alone,
        # checked at FF on the new wires. It is not built here, so the stage stops rather than route another way.
        fail(f"the held-wire route failed on every layer range ({'; '.join(failures)}); the fallback of a full "
             f"reroute with slew repaired by spare buffers alone is not implemented, so no ECO layout was written")
    shutil.copyfile(os.path.join(arguments.eco, "route", f"M2-{chosen}", "8_eco.odb"),
                    os.path.join(arguments.eco, "8_eco.odb"))
    say(f"signal routing of the change on M2 to {chosen}, wrote {arguments.eco}/8_eco.odb")

    # Write the final database, netlist, parasitics and layout as the base's final stage does
    # The ECO's database has no fill, which flow/final.tcl places again, so the base line below also checks the fill.
    log = os.path.join(logs, "9_final.log")
    code, stopped, peak = run(openroad("flow/final.tcl", arguments.threads), log,
                              {"BUILD_DIR": arguments.eco, "NUM_THREADS": str(arguments.threads)})
    if code or stopped:
        fail(f"the final stage stopped ({stopped or last_error(log)})")

    # Check the base layers and list the metal layers that changed
    digest = os.path.join(reports, "layout.digest")
    log = os.path.join(logs, "eco_final_digest.log")
    code, stopped, peak = run([python, "scripts/layout_digest.py", os.path.join(arguments.eco, "9_final.def"),
                               os.path.join(arguments.eco, "9_final.gds"), "--output", digest,
                               "--source", arguments.eco], log)
    if code or stopped:
        fail(f"the digest of the ECO layout was not written ({stopped or last_error(log)})")
    try:
        changed_lines, same_lines = compare_digest(digest, arguments.record)
    except DigestError as error:
        fail(str(error))
    with open(os.path.join(reports, "eco_layers.txt"), "w") as file:
        file.write(f"# Layers of {arguments.eco} against {arguments.record}, signal routing of the change on M2 to "
                   f"{chosen}\n")
        file.writelines(f"{name} changed\n" for name in changed_lines)
        file.writelines(f"{name} unchanged\n" for name in same_lines)
    say(f"layers changed against the release: {' '.join(changed_lines) or 'none'}")
    say(f"layers unchanged: {' '.join(same_lines)}")
    if "base" in changed_lines:
        fail(f"the base layers of {arguments.eco} differ from the release's, so the change is not metal-only")
    say(f"PASS, metal-only ECO in {arguments.eco} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
