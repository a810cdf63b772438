#!/usr/bin/env bash
# Equivalence proofs of the surviving mutants
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Run one proof and set status to its verdict (PASS, FAIL, TIMEOUT or ERROR)
# SBY takes the paths of its source files from the folder it starts in, so it starts beside the .sby file.
prove() {
    local sby_file=$1
    local job=$2
    local task=${3:-}
    local start=$SECONDS
    (cd "$(dirname "$sby_file")" && sby -f -d "$job" "$(basename "$sby_file")" ${task:+"$task"}) > "$job.log" 2>&1 || true
    grep -h "summary: engine\|failed assertion\|DONE" "$job.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] /mutant-proof:   /' || true
    status=$(cut -d ' ' -f 1 "$job/status" 2>/dev/null || echo ERROR)
    echo "mutant-proof:   $status after $((SECONDS - start)) s"
}

# Write the mutants beside copies of the design and the proof files
proof=$work/proof
mkdir -p "$proof/rtl" "$proof/tests/mutant_proof"
cp rtl/bcid_sync.v rtl/bcid_reset_sync.v rtl/bcid_regport.v rtl/bcid_core_regs.v "$proof/rtl/"
cp tests/mutant_proof/bcid_regs_pair.v tests/mutant_proof/bcid_regs_miter.sv tests/mutant_proof/core_regs_mutant.sby \
    tests/mutant_proof/bcid_regport_miter.sv tests/mutant_proof/regport_mutant.sby "$proof/tests/mutant_proof/"
python3 tests/mutant_proof/make_mutant.py rtl/bcid_core_regs.v "$proof/tests/mutant_proof/bcid_core_regs_mutant.v"
python3 tests/mutant_proof/make_regport_mutant.py rtl/bcid_regport.v "$proof/tests/mutant_proof/bcid_regport_mutant.v"
python3 tests/mutant_proof/make_regport_mutant.py --mutant start rtl/bcid_regport.v \
    "$proof/tests/mutant_proof/bcid_regport_start_mutant.v"

# Prove the mutant equivalent to the design
echo "mutant-proof: proving the mutant of rtl/bcid_core_regs.v equivalent to it"
prove "$proof/tests/mutant_proof/core_regs_mutant.sby" "$work/equivalent"
if [ "$status" != PASS ]; then
    echo "mutant-proof: FAIL, the proof ended with $status"
    exit 1
fi
echo "mutant-proof: from a zero start, no input sequence makes any output of the pair differ"

# Stick the minimum target enable at 0 in a copy and expect the proof to find it
echo "mutant-proof: proving a copy whose minimum target is never loaded"
cp -r "$proof" "$work/stuck"
sed -i "s/^    if (~access_valid) begin$/    if (1'b0) begin/" "$work/stuck/tests/mutant_proof/bcid_core_regs_mutant.v"
if cmp -s "$proof/tests/mutant_proof/bcid_core_regs_mutant.v" "$work/stuck/tests/mutant_proof/bcid_core_regs_mutant.v"; then
    echo "mutant-proof: FAIL, the inverted enable was not found in the mutant copy"
    exit 1
fi
prove "$work/stuck/tests/mutant_proof/core_regs_mutant.sby" "$work/stuck/job"
if [ "$status" != FAIL ]; then
    echo "mutant-proof: FAIL, the copy with a stuck enable ended with $status instead of a counterexample"
    exit 1
fi
echo "mutant-proof: the stuck copy gave a counterexample, as it must"

# Prove the holding register mutant equivalent under the register port rules
echo "mutant-proof: proving the mutant of rtl/bcid_regport.v equivalent to it while the command is held"
prove "$proof/tests/mutant_proof/regport_mutant.sby" "$work/held" held
if [ "$status" != PASS ]; then
    echo "mutant-proof: FAIL, the proof ended with $status"
    exit 1
fi
echo "mutant-proof: from a zero start, no input sequence within the register port and reset rules makes any output differ"

# Drop the command hold rule and expect the proof to find the mutant
echo "mutant-proof: proving the same mutant with the command free to move while reg_req is 1"
prove "$proof/tests/mutant_proof/regport_mutant.sby" "$work/free" free
if [ "$status" != FAIL ]; then
    echo "mutant-proof: FAIL, the proof without the hold rule ended with $status instead of a counterexample"
    exit 1
fi
echo "mutant-proof: the proof without the hold rule gave a counterexample, as it must"

# Prove the command register mutant equivalent at the core registers' outputs
# Its command registers follow the holding registers outside an access, so the access outputs differ while
# access_valid is 0. The comparison therefore moves to what the lanes and the pins see.
# The hold rule is dropped, because both copies load the same holding registers at the accept, so a pin
# that moves later reaches neither. The proof then also covers the inputs that keep to it.
echo "mutant-proof: proving the command register mutant of rtl/bcid_regport.v equivalent to it at the core registers"
prove "$proof/tests/mutant_proof/regport_mutant.sby" "$work/start_free" start_free
if [ "$status" != PASS ]; then
    echo "mutant-proof: FAIL, the proof ended with $status"
    exit 1
fi
echo "mutant-proof: from a zero start, no input sequence within the handshake and reset rules makes any output of the core registers or the port differ, with or without the hold rule"

# Let reg_req fall before reg_ack and expect the proof to find the mutant
echo "mutant-proof: proving the command register mutant with reg_req free to fall before reg_ack rises"
prove "$proof/tests/mutant_proof/regport_mutant.sby" "$work/start_dropped" start_dropped
if [ "$status" != FAIL ]; then
    echo "mutant-proof: FAIL, the proof with an early fall of reg_req ended with $status instead of a counterexample"
    exit 1
fi
echo "mutant-proof: the proof with an early fall of reg_req gave a counterexample, as it must"
echo "mutant-proof: PASS"
