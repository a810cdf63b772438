#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

# Read the arguments
broken=0
database=build/bcid/5_place.odb
for argument in "$@"; do
    case $argument in
        --broken) broken=1 ;;
        -*) echo "usage: scripts/scan_shift.sh [--broken] [database.odb]"; exit 2 ;;
        *) database=$(realpath -m "$argument") ;;
    esac
done
cd "$(dirname "$0")/.."
if [[ ! -f $database ]]; then
    echo "scan_shift: no database $database"
    echo "scan_shift: FAIL"
    exit 1
fi

# Make a scratch folder
start=$SECONDS
mkdir -p build/scan_sim
work=$(mktemp -d build/scan_sim/run.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Trace the chains
echo "scan_shift: writing the netlist and chains of $database"
if ! SCAN_DATABASE=$database SCAN_WORK=$work \
        openroad -no_init -threads 1 -exit tests/scan/write_chains.tcl 2>&1 \
        | tee "$work/chains.log" | grep --line-buffered '^scan_chains:'; then
    grep -i 'error' "$work/chains.log" || true
    echo "scan_shift: FAIL, the chains could not be traced"
    exit 1
fi
chains=$(wc -l < "$work/chains.txt")
longest=$(awk '$2 > longest { longest = $2 } END { print longest + 0 }' "$work/chains.txt")

# Model the cells
# read_liberty leaves the clock gates out, so each clock gate cell of the netlist gets a wrapper around tests/scan/clock_gate.v.
echo "scan_shift: modelling the cells from $(wc -l < "$work/liberty.txt") Liberty files"
sed 's/^/read_liberty -ignore_miss_func /' "$work/liberty.txt" > "$work/cells.ys"
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
if ! yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1; then
    tail -5 "$work/cells.log"
    echo "scan_shift: FAIL, the cells could not be modelled"
    exit 1
fi
for cell in $(grep -oE '^ *ICG[A-Za-z0-9_]+ ' "$work/netlist.v" | sort -u); do
    echo "module $cell (input CLK, input ENA, input SE, output GCLK);"
    echo "  scan_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    echo "endmodule"
done > "$work/clock_gates.v"
echo "scan_shift: $(grep -c '^module' "$work/clock_gates.v") clock gate cells modelled"

# Break one chain in a copy of the netlist
# The flop after the middle one of the first chain takes the middle flop's scan input, which skips that flop.
netlist=$work/netlist.v
if [[ $broken == 1 ]]; then
    read -r chain length _ < "$work/chains.txt"
    skipped=$(awk -v chain="$chain" -v place=$((length / 2)) '$1 == chain && $2 == place { print $3 }' "$work/chain_flops.txt")
    follower=$(awk -v chain="$chain" -v place=$((length / 2 + 1)) '$1 == chain && $2 == place { print $3 }' "$work/chain_flops.txt")
    echo "scan_shift: skipping $skipped, flop $((length / 2 + 1)) of $length in chain $chain, in a copy of the netlist"
    mkdir "$work/broken"
    netlist=$work/broken/netlist.v
    skipped=$skipped follower=$follower awk '
        NR == FNR {
            if ($2 == ENVIRON["skipped"]) inside = 1
            if (inside && match($0, /\.SI\([^)]*\)/)) {
                scan_input = substr($0, RSTART, RLENGTH)
                inside = 0
            }
            next
        }
        $2 == ENVIRON["follower"] { inside = 1 }
        inside && match($0, /\.SI\([^)]*\)/) {
            $0 = substr($0, 1, RSTART - 1) scan_input substr($0, RSTART + RLENGTH)
            inside = 0
        }
        { print }
    ' "$work/netlist.v" "$work/netlist.v" > "$netlist"
    diff "$work/netlist.v" "$netlist" > "$work/broken/netlist.diff" || true
    if [[ $(grep -c '^>' "$work/broken/netlist.diff") != 1 ]]; then
        echo "scan_shift: FAIL, the copy does not differ in exactly one line"
        exit 1
    fi
    old_input=$(grep '^<' "$work/broken/netlist.diff" | grep -o '\.SI([^)]*)')
    new_input=$(grep '^>' "$work/broken/netlist.diff" | grep -o '\.SI([^)]*)')
    echo "scan_shift: $follower now has $new_input in place of $old_input"
fi

# Build the simulation
# The model is large and runs for well under a second, so its C++ is compiled without optimization.
echo "scan_shift: building the simulation of $chains chains, the longest of $longest flops"
if ! verilator --binary -j 3 --top-module scan_shift_tb \
        -GCHAINS="$chains" -GLONGEST="$longest" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir "$work/obj" \
        "$work/cells.v" "$work/clock_gates.v" tests/scan/clock_gate.v rtl/models/*.v \
        "$netlist" tests/scan/scan_shift_tb.sv > "$work/build.log" 2>&1; then
    grep -m 10 '%Error' "$work/build.log" || tail -10 "$work/build.log"
    echo "scan_shift: FAIL, the simulation did not build"
    exit 1
fi
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift every chain
"$work/obj/Vscan_shift_tb" +chains="$work/chains.txt" | grep -v '^- ' | tee "$work/shift.log" || true
echo "scan_shift: finished in $((SECONDS - start)) s"

# Judge the run
# In the broken copy the check has to fail.
if [[ $broken == 1 ]]; then
    if grep -q '^SCAN SHIFT FAIL' "$work/shift.log"; then
        echo "scan_shift: PASS, the check failed on the copy with a flop skipped in chain $chain"
        exit 0
    fi
    echo "scan_shift: FAIL, the check passed the copy with a flop skipped in chain $chain"
    exit 1
fi
if grep -q '^SCAN SHIFT PASS$' "$work/shift.log"; then
    echo "scan_shift: PASS"
    exit 0
fi
echo "scan_shift: FAIL"
exit 1
