#!/usr/bin/env bash
# Flat timing on known bad constraints
#
# Runs scripts/flat_timing.sh at the slow corner twice: in the functional
# mode with the clock at 600 ps, where it must fail on setup slack, and in
# the shift mode with scan_enable held at 1, where it must fail on the
# constraints, and in neither on anything that would mean the run itself
# went wrong.
set -uo pipefail
cd "$(dirname "$0")/.."
failed=0

case_file=tests/cases/flat_timing_func_600ps.sdc
echo "flat_timing_case: $case_file, func at 600 ps"
output=$(FLAT_TIMING_FUNC_SDC=$case_file FLAT_TIMING_CORNERS=slow \
    FLAT_TIMING_OUT=build/flat_timing/case scripts/flat_timing.sh func 2>&1)
status=$?
grep -E '^(FAIL |flat_timing: (clock \S+ period|setup|viu_cluster))' <<<"$output"
if [[ $status -ne 0 ]] && grep -q '^flat_timing: clock clk period 600.0 ps' <<<"$output" \
    && grep -q '^FAIL setup: worst slack -' <<<"$output" \
    && ! grep -qE '^FAIL (inputs|netlists|parasitics|constraints)' <<<"$output"; then
    echo "flat_timing_case: failed on setup at 600 ps, as it must"
else
    echo "flat_timing_case: the check did not fail on setup alone (exit $status)" >&2
    tail -5 <<<"$output" >&2
    failed=1
fi

held=$(mktemp "${TMPDIR:-/tmp}/flat_timing_case.XXXXXX.sdc")
trap 'rm -f "$held"' EXIT
{ cat flow/viu_cluster/shift.sdc; echo 'set_case_analysis 1 [get_ports scan_enable]'; } >"$held"
echo "flat_timing_case: $held, shift with scan_enable held at 1"
output=$(FLAT_TIMING_SHIFT_SDC=$held FLAT_TIMING_CORNERS=slow \
    FLAT_TIMING_OUT=build/flat_timing/case scripts/flat_timing.sh shift 2>&1)
status=$?
grep -E '^(FAIL |flat_timing: viu_cluster)' <<<"$output"
if [[ $status -ne 0 ]] && grep -q '^FAIL constraints: scan_enable is held at 1 in the shift mode' <<<"$output" \
    && ! grep -qE '^FAIL (inputs|netlists|parasitics)' <<<"$output"; then
    echo "flat_timing_case: failed on the held scan enable, as it must"
else
    echo "flat_timing_case: the check did not fail on the held scan enable (exit $status)" >&2
    tail -5 <<<"$output" >&2
    failed=1
fi
exit $failed
