#!/usr/bin/env bash
# Hand-off check on a known bad view set
#
# Usage: scripts/check_handoff_case.sh FOLDER DESIGN DEF [EXTRA...]
# Copies a built hand-off folder with the slow Liberty in place of the fast
# one, as a session with several corners loaded would write it. The
# clock-to-output check must fail on it.
set -uo pipefail
cd "$(dirname "$0")/.."

folder=$1
design=$2
shift 2
case_dir=$(mktemp -d "${TMPDIR:-/tmp}/check_handoff_case.XXXXXX")
trap 'rm -rf "$case_dir"' EXIT

echo "check_handoff_case: $design views with the slow Liberty as the fast one"
for file in "$folder"/*; do
    ln -s "$(realpath "$file")" "$case_dir/$(basename "$file")"
done
rm "$case_dir/${design}_fast.lib"
ln -s "$(realpath "$folder/${design}_slow.lib")" "$case_dir/${design}_fast.lib"

output=$(python3 scripts/check_handoff.py "$case_dir" "$design" "$@" 2>&1)
status=$?
grep -E '^(PASS|FAIL) ' <<<"$output"
if [[ $status -ne 0 ]] && grep -q '^FAIL .* outputs are not faster at each faster corner' <<<"$output"; then
    echo "check_handoff_case: failed on the slow view, as it must"
    exit 0
fi
echo "check_handoff_case: the check passed a fast view equal to the slow one (exit $status)" >&2
exit 1
