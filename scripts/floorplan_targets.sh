#!/usr/bin/env bash
# Floorplan, threshold and clock targets of both levels
#
# Usage: scripts/floorplan_targets.sh
# VARIANT (base) picks the routed results, and CLUSTER_VARIANT the cluster's
# where it differs. TARGETS_SLICE_DB, TARGETS_CLUSTER_DB,
# TARGETS_SLICE_SPEF, TARGETS_CLUSTER_SPEF (empty: estimate from placement),
# TARGETS_SLICE_VIEWS (the folder of the slice Liberty views),
# TARGETS_LEVELS and TARGETS_CORNERS override the defaults.
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${VARIANT:-base}
slice_results=build/flow/viu_slice/results/asap7/viu_slice/$variant
cluster_variant=${CLUSTER_VARIANT:-$variant}
cluster_results=build/flow/viu_cluster/results/asap7/viu_cluster/$cluster_variant
slice_db=${TARGETS_SLICE_DB-$slice_results/6_final.odb}
cluster_db=${TARGETS_CLUSTER_DB-$cluster_results/6_final.odb}
slice_views=${TARGETS_SLICE_VIEWS:-$slice_results}
slice_spef=${TARGETS_SLICE_SPEF-$slice_results/6_final.spef}
cluster_spef=${TARGETS_CLUSTER_SPEF-$cluster_results/6_final.spef}
levels=${TARGETS_LEVELS:-viu_slice viu_cluster}
corners=${TARGETS_CORNERS:-slow typical fast}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out_dir=${TARGETS_OUT:-build/floorplan_targets/$cluster_variant}
mkdir -p "$out_dir"

# Run one session per level and corner
# Geometry is checked in the first corner's session. The cluster compares its
# column leaf latency with the slice insertion delay of the same corner.
declare -A results
checks="utilization channels slvt clocks"
for corner in $corners; do
    slice_insertion=
    for level in $levels; do
        log=$out_dir/$level-$corner.log
        if [[ $level == viu_slice ]]; then
            db=$slice_db spef=$slice_spef libs=
        else
            db=$cluster_db spef=$cluster_spef libs=$slice_views/viu_slice_$corner.lib
        fi
        echo "floorplan_targets: $level $corner, log in $log"
        TARGETS_LEVEL=$level TARGETS_CORNER=$corner TARGETS_CHECKS=$checks TARGETS_DB=$db \
            TARGETS_SPEF=$spef TARGETS_LIBS=$libs TARGETS_LEFS= TARGETS_SLICE_INSERTION=$slice_insertion \
            openroad -threads 2 -no_init -exit scripts/floorplan_targets.tcl 2>&1 \
            | tee "$log" | grep --line-buffered -E '^(floorplan_targets: |PASS |FAIL |NOTE )'
        status=${PIPESTATUS[0]}
        result=$(sed -nE "s/^floorplan_targets: $level $corner: (PASS|FAIL \([^)]*\)|NOT JUDGED \([^)]*\)).*/\1/p" "$log")
        if [[ -z $result ]]; then
            echo "FAIL $level $corner: the session stopped (exit $status)"
            tail -5 "$log"
            result="FAIL (stopped)"
        fi
        results[$level]+="${results[$level]:+, }$corner $result"
        if [[ $level == viu_slice ]]; then
            slice_insertion=$(sed -n 's/^floorplan_targets: viu_slice insertion \([-0-9.]*\) ps.*/\1/p' "$log")
        fi
    done
    checks=clocks
done

# Summarize each level
failed=0
for level in $levels; do
    verdict=PASS
    [[ ${results[$level]} == *"NOT JUDGED"* ]] && verdict="NOT JUDGED"
    [[ ${results[$level]} == *FAIL* ]] && verdict=FAIL
    [[ $verdict == PASS ]] || failed=1
    echo "floorplan_targets: $level $verdict: ${results[$level]}"
done
exit $failed
