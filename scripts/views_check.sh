#!/usr/bin/env bash
# Hand-off views against the final layout
set -euo pipefail

# Read the arguments
root=$(cd "$(dirname "$0")/.." && pwd)
views_dir=$root/build/bcid/views
model_dir=
database=$root/build/bcid/9_final.odb
corners="SS TT FF"
work_dir=$root/build/bcid/views_check
while [[ $# -gt 0 ]]; do
    case $1 in
        --views) views_dir=$2; shift 2 ;;
        --models) model_dir=$2; shift 2 ;;
        --database) database=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --work) work_dir=$2; shift 2 ;;
        *) echo "usage: scripts/views_check.sh [--views DIR] [--models DIR] [--database ODB] [--corners LIST] [--work DIR]"; exit 2 ;;
    esac
done
model_dir=${model_dir:-$views_dir}
views_dir=$(realpath -m "$views_dir")
model_dir=$(realpath -m "$model_dir")
database=$(realpath -m "$database")
work_dir=$(realpath -m "$work_dir")
cd "$root"
export NUM_THREADS=${NUM_THREADS:-3}

# Check that every view is there
missing=0
for file in "$database" "$views_dir/bcid.lef" "$views_dir/bcid.v"; do
    [[ -f $file ]] || { echo "views_check: no $file"; missing=1; }
done
for corner in $corners; do
    for file in "$model_dir/bcid_$corner.lib" "$views_dir/bcid_$corner.spef"; do
        [[ -f $file ]] || { echo "views_check: no $file"; missing=1; }
    done
done
if [[ $missing == 1 ]]; then
    echo "views_check: FAIL, views missing"
    exit 1
fi
mkdir -p "$work_dir"
failed=0

# Compare the abstract's pins with the layout
echo "views_check: comparing $views_dir/bcid.lef with $database"
if ! DATABASE=$database LEF_FILE=$views_dir/bcid.lef openroad -no_init -threads "$NUM_THREADS" -exit \
        scripts/views_pins.tcl > "$work_dir/pins.log" 2>&1; then
    failed=1
fi
grep '^views_pins:' "$work_dir/pins.log" || tail -5 "$work_dir/pins.log"

# Build the register ring and its port parasitics
tclsh scripts/views_ring.tcl "$views_dir" "$work_dir" $corners

# Time the ring around each view, one corner a session
# A session that stops or writes no slacks fails the check, so that a crash never passes.
for corner in $corners; do
    for view in model flat; do
        echo "views_check: timing the $view view at $corner"
        rm -f "$work_dir/${corner}_$view.txt"
        if ! VIEWS_DIR=$views_dir MODEL_DIR=$model_dir CORNER=$corner VIEW=$view RING_DIR=$work_dir \
                RESULT_FILE=$work_dir/${corner}_$view.txt sta -no_init -exit scripts/views_timing.tcl \
                > "$work_dir/${corner}_$view.log" 2>&1; then
            grep -v '^Warning 1212' "$work_dir/${corner}_$view.log" | tail -5
            echo "views_check: FAIL, the $view session at $corner stopped"
            failed=1
            continue
        fi
        grep '^views_timing:' "$work_dir/${corner}_$view.log"
    done
    if ! tclsh scripts/views_compare.tcl "$corner" "$work_dir/${corner}_model.txt" "$work_dir/${corner}_flat.txt"; then
        failed=1
    fi
done

# Judge the views
if [[ $failed == 1 ]]; then
    echo "views_check: FAIL"
    exit 1
fi
echo "views_check: PASS, corners $corners"
