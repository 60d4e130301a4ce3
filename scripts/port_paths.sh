#!/usr/bin/env bash
# Port path checks on a routed level, one openroad session per corner
#
# Usage: scripts/port_paths.sh CHECK LEVEL
#   CHECK scan_enable: the scan enable's paths in the shift mode
#         (scripts/scan_enable.tcl), at viu_slice or viu_cluster
#   CHECK reset_flags: the clear paths of the four port flags in the
#         functional mode (scripts/reset_flags.tcl), at viu_cluster
# VARIANT (base) picks the routed results, SLICE_VARIANT and CLUSTER_VARIANT
# each level's where they differ (the cluster after its ECO is base_eco).
# The layout and parasitics are sign-off's extraction of that database;
# without one the check fails. PORT_PATHS_SDC, PORT_PATHS_CORNERS,
# PORT_PATHS_OUT and PORT_PATHS_BUILD override the defaults.
set -uo pipefail
cd "$(dirname "$0")/.."

check=${1:-}
level=${2:-}
case $check in
    scan_enable) mode=shift ;;
    reset_flags) mode=func ;;
    *) echo "port_paths: unknown check '$check' (scan_enable or reset_flags)" >&2; exit 2 ;;
esac
case $level in
    viu_slice | viu_cluster) ;;
    *) echo "port_paths: unknown level '$level' (viu_slice or viu_cluster)" >&2; exit 2 ;;
esac
if [[ $check == reset_flags && $level != viu_cluster ]]; then
    echo "port_paths: the port flags are in viu_cluster only" >&2
    exit 2
fi

variant=${VARIANT:-base}
slice_variant=${SLICE_VARIANT:-$variant}
cluster_variant=${CLUSTER_VARIANT:-$variant}
build=${PORT_PATHS_BUILD:-build}
level_variant=$([[ $level == viu_slice ]] && echo "$slice_variant" || echo "$cluster_variant")
results=$build/flow/$level/results/asap7/$level/$level_variant
export PORT_PATHS_LEVEL=$level
export PORT_PATHS_SLICE_RESULTS=${PORT_PATHS_SLICE_RESULTS:-$build/flow/viu_slice/results/asap7/viu_slice/$slice_variant}
export PORT_PATHS_SDC=${PORT_PATHS_SDC:-flow/$level/$mode.sdc}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
corners=${PORT_PATHS_CORNERS:-SS TT FF}
out_dir=${PORT_PATHS_OUT:-build/port_paths/$check/$level-$level_variant}
mkdir -p "$out_dir"
export PORT_PATHS_OUT=$out_dir
name="$check $level $level_variant"

# Take sign-off's extraction of this layout
# A folder counts only when its netlist equals the flow's final one, since
# the routed extraction made for the ECO holds the cluster before the ECO.
# The hand-off's extraction comes first, because the whole sign-off run,
# which empties its folder first, can run beside this check.
signoff=${PORT_PATHS_SIGNOFF-}
if [[ -z $signoff ]]; then
    for candidate in "$build/signoff/$level-$level_variant-routed" "$build/signoff/$level-$level_variant"; do
        if [[ -f $candidate/layout/final.odb ]] && cmp -s "$candidate/layout/final.v" "$results/6_final.v"; then
            signoff=$candidate
            break
        fi
    done
fi
if [[ -z $signoff ]]; then
    echo "port_paths: FAIL $name: no sign-off extraction of $results/6_final.v in $build/signoff"
    exit 1
fi
echo "port_paths: $name on sign-off's extraction in $signoff"
export PORT_PATHS_ODB=${PORT_PATHS_ODB:-$signoff/layout/final.odb}
export PORT_PATHS_LIBERTY_COPIES=${PORT_PATHS_LIBERTY_COPIES-$signoff/liberty}

# Run one session per corner
# Several corners in one session mix their delays.
results_line=
failed=0
for corner in $corners; do
    log=$out_dir/$corner.log
    rm -f "$out_dir/$corner.txt"
    echo "port_paths: $name $corner, log in $log"
    start=$SECONDS
    PORT_PATHS_CORNER=$corner PORT_PATHS_SPEF=${PORT_PATHS_SPEF:-$signoff/parasitics/$corner.spef} \
        openroad -no_init -no_splash -threads 2 -exit "scripts/$check.tcl" 2>&1 \
        | tee "$log" | grep --line-buffered -E "^($check: |FAIL |\[ERROR|Error)"
    status=${PIPESTATUS[0]}
    result=$(sed -nE "s/^$check: $level $corner: (PASS|FAIL \([^)]*\))(.*)/\1\2/p" "$log")
    if [[ -z $result ]]; then
        echo "FAIL $corner: the session stopped (exit $status)"
        tail -5 "$log"
        result="FAIL (stopped)"
    fi
    [[ $status -eq 0 && $result == PASS* ]] || failed=1
    results_line+="${results_line:+; }$corner $result"
    echo "port_paths: $name $corner took $((SECONDS - start)) s"
done

# Gather the report
report=$out_dir/$check.rpt
{
    echo "Port paths, $name, constraints $PORT_PATHS_SDC, extraction $signoff"
    for corner in $corners; do
        echo
        [[ -f $out_dir/$corner.txt ]] && cat "$out_dir/$corner.txt"
    done
    echo
    echo "Result: $results_line"
} >"$report"
echo "port_paths: report in $report"

if [[ $failed -eq 0 ]]; then
    echo "port_paths: $name PASS: $results_line"
    exit 0
fi
echo "port_paths: $name FAIL: $results_line"
exit 1
