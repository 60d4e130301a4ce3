#!/usr/bin/env bash
# Scan shift simulation on a known bad netlist
#
# Usage: scripts/scan_shift_case.sh [SLICE_NETLIST], a Verilog file or an
# OpenROAD database, by default the slice's 6_final.v of VARIANT (default
# base). Applies tests/cases/scan_shift_swapped_ends.sed to a copy and runs
# scripts/scan_shift.sh on it. The check must fail on chains 1 and 2 alone,
# in the trace and in the shift.
set -uo pipefail
cd "$(dirname "$0")/.."

case_file=tests/cases/scan_shift_swapped_ends.sed
case_dir=build/scan_shift/case
netlist=${1:-build/flow/viu_slice/results/asap7/viu_slice/${VARIANT:-base}/6_final.v}

fail() {
    echo "scan_shift_case: FAIL $*"
    exit 1
}

echo "scan_shift_case: $case_file, ends of slice chains 1 and 2 swapped"
[[ -f $netlist ]] || fail "no netlist $netlist"
rm -rf "$case_dir"
mkdir -p "$case_dir"

# Copy the netlist, from a database if needed
clean=$case_dir/viu_slice_clean.v
if [[ $netlist == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$clean" >"$case_dir/write_verilog.tcl"
    openroad -no_init -exit "$case_dir/write_verilog.tcl" >"$case_dir/write_verilog.log" 2>&1 \
        || fail "openroad could not write $clean"
else
    cp "$netlist" "$clean"
fi

# Apply the edit and confirm that it touched both ports
sed -f "$case_file" "$clean" >"$case_dir/viu_slice.v"
changed=$(diff "$clean" "$case_dir/viu_slice.v" | grep -c '^>')
[[ $changed -eq 2 ]] || fail "the recipe changed $changed lines, 2 expected"

# Run the check on the copy
output=$(scripts/scan_shift.sh --out "$case_dir/run" viu_slice "$case_dir/viu_slice.v" 2>&1)
status=$?
grep -E '^scan_shift: (chain|PASS|FAIL)' <<<"$output"

# Accept only failures of chains 1 and 2 that name the swap
expect() {
    grep -qE "^scan_shift: chain $1, .*FAIL: .*$2" <<<"$output" || fail "chain $1 does not report '$2'"
}
[[ $status -ne 0 ]] || fail "the check passed (exit 0)"
expect 1 'trace: ends at scan_out\[2\]'
expect 1 'shift: scan_out follows scan_in\[2\] after'
expect 2 'trace: ends at scan_out\[1\]'
expect 2 'shift: scan_out follows scan_in\[1\] after'
for chain in 0 3; do
    grep -qE "^scan_shift: chain $chain, .*PASS$" <<<"$output" || fail "chain $chain did not pass"
done
echo "scan_shift_case: PASS, the check failed on chains 1 and 2 and named the swap"
