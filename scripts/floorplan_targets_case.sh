#!/usr/bin/env bash
# Floorplan targets on a known bad cluster outline
#
# Runs scripts/floorplan_targets.tcl on a cluster whose slice u_slice_3 sits
# 6.048 um east of its place, which leaves a 10.080 um channel beside it. The
# channel check must fail and give that width.
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the base slice for every VARIANT, because the case is drawn in the
# base outline.
case_file=tests/cases/floorplan_targets_wide_channel.def
slice_lef=build/flow/viu_slice/results/asap7/viu_slice/base/viu_slice.lef
echo "floorplan_targets_case: $case_file, a 10.080 um channel"
if [[ ! -s $slice_lef ]]; then
    echo "floorplan_targets_case: no slice abstract $slice_lef (make slice-abstract)" >&2
    exit 1
fi
output=$(TARGETS_LEVEL=viu_cluster TARGETS_CORNER=slow TARGETS_CHECKS=channels \
    TARGETS_DB=$case_file TARGETS_LEFS=$slice_lef TARGETS_LIBS= TARGETS_SPEF= TARGETS_SLICE_INSERTION= \
    FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} openroad -threads 2 -no_init -exit scripts/floorplan_targets.tcl 2>&1)
status=$?
grep -E '^(PASS|FAIL|NOTE|floorplan_targets:) ' <<<"$output"

if [[ $status -ne 0 ]] && grep -q '^FAIL channels: 6 channels from 4.032 to 10.080 um' <<<"$output" \
    && [[ $(grep -c '^FAIL ' <<<"$output") -eq 1 ]]; then
    echo "floorplan_targets_case: failed on the wide channel, as it must"
    exit 0
fi
echo "floorplan_targets_case: the check did not report the wide channel (exit $status)" >&2
tail -5 <<<"$output" >&2
exit 1
