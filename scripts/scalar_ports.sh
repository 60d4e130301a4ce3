#!/usr/bin/env bash
# Scalar result port report
set -uo pipefail
cd "$(dirname "$0")/.."

# Pick the routed cluster
# VARIANT and CLUSTER_VARIANT choose it as for flat_timing.sh, and
# SCALAR_PORTS_BUILD names another build folder to read from.
variant=${VARIANT:-base}
cluster_variant=${CLUSTER_VARIANT:-$variant}
build=${SCALAR_PORTS_BUILD:-build}
cluster_results=$build/flow/viu_cluster/results/asap7/viu_cluster/$cluster_variant
export SCALAR_PORTS_SLICE_RESULTS=${SCALAR_PORTS_SLICE_RESULTS:-$build/flow/viu_slice/results/asap7/viu_slice/${SLICE_VARIANT:-$variant}}
export SCALAR_PORTS_SDC=${SCALAR_PORTS_SDC:-flow/viu_cluster/func.sdc}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
corners=${SCALAR_PORTS_CORNERS:-SS TT FF}
out_dir=${SCALAR_PORTS_OUT:-build/scalar_ports/$cluster_variant}
mkdir -p "$out_dir"
export SCALAR_PORTS_OUT=$out_dir
rm -f "$out_dir/layout.txt"

# Take sign-off's extraction if its layout is this cluster
# The routed extraction made for the ECO holds the cluster before the ECO,
# so a folder counts only when its netlist equals the flow's final one.
signoff=${SCALAR_PORTS_SIGNOFF-}
if [[ -z $signoff ]]; then
    for candidate in "$build/signoff/viu_cluster-$cluster_variant-routed" "$build/signoff/viu_cluster-$cluster_variant"; do
        if [[ -f $candidate/layout/final.odb ]] && cmp -s "$candidate/layout/final.v" "$cluster_results/6_final.v"; then
            signoff=$candidate
            break
        fi
    done
fi
if [[ -n $signoff ]]; then
    echo "scalar_ports: sign-off's extraction in $signoff"
    export SCALAR_PORTS_ODB=${SCALAR_PORTS_ODB:-$signoff/layout/final.odb}
    export SCALAR_PORTS_LIBERTY_COPIES=${SCALAR_PORTS_LIBERTY_COPIES-$signoff/liberty}
else
    echo "scalar_ports: no sign-off extraction of $cluster_results, the flow's parasitics instead"
    export SCALAR_PORTS_ODB=${SCALAR_PORTS_ODB:-$cluster_results/6_final.odb}
    export SCALAR_PORTS_LIBERTY_COPIES=${SCALAR_PORTS_LIBERTY_COPIES-}
fi

# Run one session per corner
# Several corners in one session mix their delays.
results=
failed=0
for corner in $corners; do
    spef_variable=SCALAR_PORTS_${corner}_SPEF
    if [[ -n $signoff ]]; then
        spef=${!spef_variable:-$signoff/parasitics/$corner.spef}
    else
        spef=${!spef_variable:-$cluster_results/6_final.spef}
    fi
    log=$out_dir/$corner.log
    rm -f "$out_dir/$corner.txt"
    echo "scalar_ports: $corner, log in $log"
    start=$SECONDS
    SCALAR_PORTS_CORNER=$corner SCALAR_PORTS_SPEF=$spef \
        openroad -no_init -no_splash -threads 2 -exit scripts/scalar_ports.tcl 2>&1 \
        | tee "$log" | grep --line-buffered -E '^(scalar_ports: |FAIL |\[ERROR|Error)'
    status=${PIPESTATUS[0]}
    result=$(sed -nE "s/^scalar_ports: viu_cluster scalar outputs, $corner: (PASS|FAIL \([^)]*\))(.*)/\1\2/p" "$log")
    if [[ -z $result ]]; then
        echo "FAIL $corner: the session stopped (exit $status)"
        tail -5 "$log"
        result="FAIL (stopped)"
    fi
    [[ $status -eq 0 && $result == PASS* ]] || failed=1
    results+="${results:+; }$corner $result"
    echo "scalar_ports: $corner took $((SECONDS - start)) s"
done

# Gather the report
report=$out_dir/scalar_ports.rpt
{
    echo "Scalar result port of viu_cluster $cluster_variant"
    echo
    echo "Constraints: $SCALAR_PORTS_SDC"
    echo
    [[ -f $out_dir/layout.txt ]] && cat "$out_dir/layout.txt" && echo
    for corner in $corners; do
        [[ -f $out_dir/$corner.txt ]] && cat "$out_dir/$corner.txt" && echo
    done
    echo "Result: $results"
} >"$report"
echo "scalar_ports: report in $report"

if [[ $failed -eq 0 ]]; then
    echo "scalar_ports: viu_cluster scalar outputs PASS: $results"
    exit 0
fi
echo "scalar_ports: viu_cluster scalar outputs FAIL: $results"
exit 1
