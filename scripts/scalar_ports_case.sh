#!/usr/bin/env bash
# Scalar port report on a known bad constraint
set -uo pipefail
cd "$(dirname "$0")/.."

# Raise the scalar output delay to 1,000 ps
# No scalar output has 390 ps of slack at the slow corner, so the report
# must fail there on slack, and on nothing else.
case_sdc=$(mktemp "${TMPDIR:-/tmp}/scalar_ports_case.XXXXXX.sdc")
trap 'rm -f "$case_sdc"' EXIT
sed -E 's/^(set_output_delay .* -max )610( \[get_ports scalar_\*\])$/\11000\2/' flow/viu_cluster/func.sdc >"$case_sdc"
if ! grep -qE '^set_output_delay .* -max 1000 \[get_ports scalar_\*\]$' "$case_sdc"; then
    echo "scalar_ports_case: flow/viu_cluster/func.sdc has no 610 ps scalar output delay to raise" >&2
    exit 1
fi
echo "scalar_ports_case: $case_sdc, scalar output delay 1000 ps, SS"

# Run the report on it
output=$(SCALAR_PORTS_SDC=$case_sdc SCALAR_PORTS_CORNERS=SS SCALAR_PORTS_OUT=build/scalar_ports/case \
    scripts/scalar_ports.sh 2>&1)
status=$?
grep -E '^(FAIL |scalar_ports: (worst slack|viu_cluster))' <<<"$output"

# Check that it failed on slack alone
if [[ $status -ne 0 ]] && grep -qE '^FAIL slack: [0-9]+ of 73 scalar outputs have negative slack' <<<"$output" \
    && grep -qE '^output delay +1000\.0 +1000\.0$' build/scalar_ports/case/SS.txt \
    && ! grep -qE '^FAIL (inputs|constraints|ports|paths|layout)' <<<"$output"; then
    echo "scalar_ports_case: failed on slack at 1000 ps, as it must"
    exit 0
fi
echo "scalar_ports_case: the check did not fail on slack alone (exit $status)" >&2
tail -5 <<<"$output" >&2
exit 1
