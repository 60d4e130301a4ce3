#!/usr/bin/env bash
# Scan order on known bad chains
#
# Runs scripts/scan_order.tcl on tests/cases/scan_order_chains.def, which
# must pass, and on four broken copies of it, each of which must fail with
# its own message and remove any order file left from before. The stitch
# hook flow/scripts/scan_stitch_ordered.tcl must then stitch the case in a
# good order and stop on orders that name a missing or a plain flop.
set -uo pipefail
cd "$(dirname "$0")/.."

case_file=tests/cases/scan_order_chains.def
case_dir=build/scan_order/case
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
failed=0

rm -rf "$case_dir"
mkdir -p "$case_dir"

# Run the script on one layout; print its verdict lines
run_order() {
    SCAN_ORDER_DB=$1 SCAN_ORDER_OUT=$2 openroad -no_init -exit scripts/scan_order.tcl >"$3" 2>&1
    local status=$?
    grep '^scan_order: \(PASS\|FAIL\)' "$3"
    return $status
}

# Check the good layout first, so that a failure below comes from the edit
echo "scan_order_case: $case_file, two good chains"
if run_order "$case_file" "$case_dir/good.txt" "$case_dir/good.log" \
    && [[ $(cat "$case_dir/good.txt") == $'0 a0 a1 a2\n1 b0 b1' ]]; then
    echo "scan_order_case: good chains pass with the expected order"
else
    echo "scan_order_case: FAIL, the good chains did not give '0 a0 a1 a2' and '1 b0 b1'"
    failed=1
fi

# Break the chains one way at a time
cases=(
    'broken|s/( a0 QN ) ( a1 SI )/( a0 QN )/|chain 0 stops after a0,'
    'shared|s/( b0 QN ) ( hold0 A )/( b0 QN ) ( shunt A )/; s/( a0 QN )/( a0 QN ) ( shunt Y )/|flop a1 is on chain 0 and on chain 1'
    'swapped|s/^\(- scan_out\[0\] + NET scan_out\)\[0\]/\1[1]/; s/^\(- scan_out\[1\] + NET scan_out\)\[1\]/\1[0]/|chain 0 ends at scan_out\[1\] after a2, not at scan_out\[0\]'
    'loose|s/^- spare DFFHQNx1_ASAP7_75t_L/- spare SDFHx1_ASAP7_75t_L/|scan flops on no chain: 1, among them spare'
)
for entry in "${cases[@]}"; do
    IFS='|' read -r name edit expected <<<"$entry"
    layout=$case_dir/$name.def
    sed "$edit" "$case_file" >"$layout"
    echo "scan_order_case: $layout, $name chain"
    if cmp -s "$case_file" "$layout"; then
        echo "scan_order_case: FAIL, the $name edit changed nothing"
        failed=1
        continue
    fi
    echo stale >"$case_dir/$name.txt"
    run_order "$layout" "$case_dir/$name.txt" "$case_dir/$name.log"
    status=$?
    if [[ $status -ne 0 && ! -e $case_dir/$name.txt ]] && grep -q "^scan_order: FAIL $expected" "$case_dir/$name.log"; then
        echo "scan_order_case: $name chain failed, as it must"
    else
        echo "scan_order_case: FAIL, the $name chain gave exit $status without '$expected'"
        failed=1
    fi
done

# Stitch the case in reverse order, and in orders that name a missing or a
# plain flop
# The hook must rewire the chains as written and stop on both bad orders.
cat >"$case_dir/stitch.tcl" <<EOF
read_lef \$::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef \$::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def $case_file
source flow/scripts/scan_stitch_ordered.tcl
write_db \$::env(VIU_SCAN_ORDER).odb
EOF
orders=(
    'reverse|0 a2 a1 a0\n1 b1 b0|'
    'missing|0 a0 a1 a2\n1 b0 b9|FLW-0973'
    'plain|0 a0 a1 a2\n1 b0 sync|FLW-0974'
)
for entry in "${orders[@]}"; do
    IFS='|' read -r name chains expected <<<"$entry"
    order=$case_dir/order_$name.txt
    printf '%b\n' "$chains" >"$order"
    echo "scan_order_case: stitch hook, $name order"
    VIU_SCAN_ORDER=$order openroad -no_init -exit "$case_dir/stitch.tcl" >"$case_dir/order_$name.log" 2>&1
    status=$?
    if [[ -z $expected ]]; then
        if [[ $status -eq 0 ]] && run_order "$order.odb" "$case_dir/order_$name.check" "$case_dir/order_$name.check.log" \
            && cmp -s "$order" "$case_dir/order_$name.check"; then
            echo "scan_order_case: the hook stitched the $name order, and it reads back the same"
        else
            echo "scan_order_case: FAIL, the $name order was not stitched as written (exit $status)"
            failed=1
        fi
    elif [[ $status -ne 0 ]] && grep -q "$expected" "$case_dir/order_$name.log"; then
        grep "$expected" "$case_dir/order_$name.log"
        echo "scan_order_case: the hook stopped on the $name order, as it must"
    else
        echo "scan_order_case: FAIL, the hook gave exit $status on the $name order without $expected"
        failed=1
    fi
done

if [[ $failed -eq 0 ]]; then
    echo "scan_order_case: PASS, the good chains pass and every broken copy fails"
fi
exit $failed
