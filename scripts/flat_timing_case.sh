#!/usr/bin/env bash
# Flat timing on a known bad constraint
#
# Runs scripts/flat_timing.sh in the functional mode at the slow corner with
# the clock at 600 ps. The check must fail on setup slack and on nothing that
# would mean the run itself went wrong.
set -uo pipefail
cd "$(dirname "$0")/.."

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
    exit 0
fi
echo "flat_timing_case: the check did not fail on setup alone (exit $status)" >&2
tail -5 <<<"$output" >&2
exit 1
