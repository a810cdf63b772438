#!/usr/bin/env bash
# Four-state simulation after reset
set -euo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Simulate the lane count that the flow builds, else the RTL default
lanes=${LANES:-$(sed -n 's/^ *parameter LANES = \([0-9]*\)$/\1/p' rtl/bcid.v)}

# Compile one copy of the RTL with the macro models and the clock gate model, and run it
simulate() {
    local rtl_dir=$1
    local log=$2
    iverilog -g2012 -s bcid_xprop_tb -P bcid_xprop_tb.LANES="$lanes" -o "$work/sim" \
        $(sed "s|^rtl/|$rtl_dir/|" rtl/files.f) rtl/models/*.v \
        tests/xprop/ICGx1_ASAP7_75t_R.v tests/xprop/bcid_xprop_tb.sv 2>&1 | tee "$log"
    vvp -n "$work/sim" 2>&1 | tee -a "$log"
}

# Run the RTL as it stands
echo "xprop: simulating rtl/ with $lanes lanes"
simulate rtl "$work/rtl.log"
if ! grep -q "^XPROP PASS$" "$work/rtl.log"; then
    echo "xprop: FAIL, an output is unknown after reset"
    exit 1
fi

# Remove the reset of out_tag in a copy and expect the check to see it
echo "xprop: simulating a copy of rtl/ without the reset of out_tag"
mkdir "$work/faulty"
cp rtl/*.v "$work/faulty/"
sed -i "/^      out_tag <= 1'b0;$/d" "$work/faulty/bcid_lane.v"
if cmp -s rtl/bcid_lane.v "$work/faulty/bcid_lane.v"; then
    echo "xprop: FAIL, the reset of out_tag was not found in rtl/bcid_lane.v"
    exit 1
fi
simulate "$work/faulty" "$work/faulty.log" > /dev/null
if ! grep -q "^XPROP FAIL" "$work/faulty.log"; then
    echo "xprop: FAIL, the copy without the reset of out_tag passed"
    exit 1
fi
echo "xprop: the copy failed as it should: $(grep -m 1 '^XPROP FAIL' "$work/faulty.log")"
echo "xprop: PASS"
