#!/usr/bin/env bash
# Flat timing of the cluster
#
# Usage: scripts/flat_timing.sh [MODE...], default func and shift.
# VARIANT (base) picks the routed results of both levels, and CLUSTER_VARIANT
# the cluster's where it differs (base_eco after the ECO). FLAT_TIMING_CORNERS
# and the FLAT_TIMING_* file variables below override the defaults.
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${VARIANT:-base}
cluster_variant=${CLUSTER_VARIANT:-$variant}
cluster_results=build/flow/viu_cluster/results/asap7/viu_cluster/$cluster_variant
slice_results=build/flow/viu_slice/results/asap7/viu_slice/$variant
export FLAT_TIMING_CLUSTER_NETLIST=${FLAT_TIMING_CLUSTER_NETLIST:-$cluster_results/6_final.v}
export FLAT_TIMING_SLICE_NETLIST=${FLAT_TIMING_SLICE_NETLIST:-$slice_results/6_final.v}
export FLAT_TIMING_CLUSTER_SPEF=${FLAT_TIMING_CLUSTER_SPEF:-$cluster_results/6_final.spef}
export FLAT_TIMING_SLICE_SPEF=${FLAT_TIMING_SLICE_SPEF:-$slice_results/6_final.spef}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
modes=${*:-func shift}
corners=${FLAT_TIMING_CORNERS:-slow typical fast}
out_dir=${FLAT_TIMING_OUT:-build/flat_timing/$cluster_variant}
mkdir -p "$out_dir"

# Run one session per mode and corner
# Several corners in one session mix their delays. OpenSTA runs alone,
# because openroad's hierarchical link leaves the nets at the slice ports
# without parasitics once the slice SPEF is read with -path.
results=
failed=0
for mode in $modes; do
    sdc_variable=FLAT_TIMING_${mode^^}_SDC
    sdc=${!sdc_variable:-flow/viu_cluster/$mode.sdc}
    for corner in $corners; do
        log=$out_dir/$mode-$corner.log
        echo "flat_timing: $mode $corner, log in $log"
        start=$SECONDS
        FLAT_TIMING_MODE=$mode FLAT_TIMING_CORNER=$corner FLAT_TIMING_SDC=$sdc \
            sta -threads 2 -no_init -exit scripts/flat_timing.tcl 2>&1 \
            | tee "$log" | grep --line-buffered -E '^(flat_timing: |FAIL |  Warning|  Error)'
        status=${PIPESTATUS[0]}
        result=$(sed -nE "s/^flat_timing: viu_cluster flat, $mode $corner: (PASS|FAIL \([^)]*\)).*/\1/p" "$log")
        if [[ -z $result ]]; then
            echo "FAIL $mode $corner: the session stopped (exit $status)"
            tail -5 "$log"
            result="FAIL (stopped)"
        fi
        [[ $status -eq 0 && $result == PASS ]] || failed=1
        results+="${results:+, }$mode $corner $result"
        echo "flat_timing: $mode $corner took $((SECONDS - start)) s"
    done
done

if [[ $failed -eq 0 ]]; then
    echo "flat_timing: viu_cluster flat PASS: $results"
    exit 0
fi
echo "flat_timing: viu_cluster flat FAIL: $results"
exit 1
