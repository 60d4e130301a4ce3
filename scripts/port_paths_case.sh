#!/usr/bin/env bash
# Port path checks on known bad constraints
#
# Usage: scripts/port_paths_case.sh CHECK
# Each case is the committed SDC with one line changed or added, at SS, and
# the check must fail on the item that the change breaks and on nothing else.
#   scan_enable, viu_slice: the scan enable's input delay raised to 9,900 ps
#     of the 10 ns shift period must fail setup; held at 1 by case analysis,
#     as the shift mode once did, it must fail for want of paths.
#   reset_flags, viu_cluster: issue_ready's output delay raised from 450 to
#     1,100 ps leaves 11 ps for the clear path and must fail on slack.
set -uo pipefail
cd "$(dirname "$0")/.."

check=${1:-}
tmp=$(mktemp -d "${TMPDIR:-/tmp}/port_paths_case.XXXXXX")
trap 'rm -rf "$tmp"' EXIT
failed=0

# Run one case and compare its failures with the expected ones
# Usage: run_case LABEL LEVEL SDC EXPECTED_ITEMS PATTERN
run_case() {
    local label=$1 level=$2 sdc=$3 expected=$4 pattern=$5
    local out=build/port_paths/case/$check-$label
    echo "port_paths_case: $check $label on $sdc, SS"
    local output status items
    output=$(PORT_PATHS_SDC=$sdc PORT_PATHS_CORNERS=SS PORT_PATHS_OUT=$out \
        scripts/port_paths.sh "$check" "$level" 2>&1)
    status=$?
    grep -E '^(FAIL |port_paths: .*(PASS|FAIL))' <<<"$output"
    items=$(sed -nE 's/^FAIL ([a-z_]+):.*/\1/p' <<<"$output" | sort -u | tr '\n' ' ')
    if [[ $status -ne 0 && $items == "$expected " ]] && grep -qE "$pattern" <<<"$output"; then
        echo "port_paths_case: $check $label failed on $expected, as it must"
    else
        echo "port_paths_case: $check $label did not fail on $expected alone (exit $status, items: ${items:-none})" >&2
        tail -5 <<<"$output" >&2
        failed=1
    fi
}

case $check in
    scan_enable)
        sdc=flow/viu_slice/shift.sdc
        if ! grep -qE '^set data_inputs .*scan_enable' "$sdc"; then
            echo "port_paths_case: $sdc gives scan_enable no input delay to raise" >&2
            exit 1
        fi
        { cat "$sdc"; echo 'set_input_delay {*}$outside -max 9900 [get_ports scan_enable]'; } >"$tmp/late.sdc"
        run_case late_input viu_slice "$tmp/late.sdc" setup '^FAIL setup: worst slack -[0-9.]+ ps'
        { cat "$sdc"; echo 'set_case_analysis 1 [get_ports scan_enable]'; } >"$tmp/held.sdc"
        run_case held_port viu_slice "$tmp/held.sdc" paths '^FAIL paths: no setup path from scan_enable'
        ;;
    reset_flags)
        sdc=flow/viu_cluster/func.sdc
        sed -E 's/^(set_output_delay .* -max )450( \[get_ports issue_ready\])$/\11100\2/' "$sdc" >"$tmp/late.sdc"
        if ! grep -qE '^set_output_delay .* -max 1100 \[get_ports issue_ready\]$' "$tmp/late.sdc"; then
            echo "port_paths_case: $sdc has no 450 ps output delay on issue_ready to raise" >&2
            exit 1
        fi
        run_case late_output viu_cluster "$tmp/late.sdc" slack '^FAIL slack: issue_ready misses its bound'
        ;;
    *)
        echo "port_paths_case: unknown check '$check' (scan_enable or reset_flags)" >&2
        exit 2
        ;;
esac
exit $failed
