#!/usr/bin/env bash
# Content-keyed flow stage
#
# Usage: scripts/stage.sh NAME INPUT... -- COMMAND...
# The stage runs when the digest of its inputs' content and of the command
# differs from the one stored after its last good run. Dates are ignored
# because a fresh checkout gives every file a new date.
set -euo pipefail

name=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -eq 0 ]]; then
    echo "stage $name: no command given" >&2
    exit 2
fi
shift

# Wait for another make that runs the same stage
# The narrow revision's flow calls the base stages that it starts from while
# the base revision's flow may be running them.
mkdir -p build/stamps
exec {lock}>"build/stamps/$name.lock"
flock "$lock"

# Hash inputs and command
stamp=build/stamps/$name.sha
digest=$(
    {
        printf '%s\n' "$*"
        for input in "${inputs[@]}"; do
            if [[ ! -e $input ]]; then
                echo "stage $name: input $input is missing" >&2
                exit 2
            fi
            find -L "$input" -type f -print0 | sort -z | xargs -0 sha256sum
        done
    } | sha256sum | cut -d' ' -f1
)

# Skip an unchanged stage
if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
    echo "stage $name: inputs unchanged, kept"
    exit 0
fi

# Take turns at cluster routing
# A detailed route of the cluster peaks at about 21 GB, so the routing and
# ECO stages of two revisions running side by side would exhaust the memory
# of a 47 GB machine. They wait for each other instead.
case $name in
    cluster-route-* | cluster-eco-*)
        exec {routing}>build/stamps/cluster-routing.lock
        echo "stage $name: waiting for any other cluster routing to end"
        flock "$routing"
        ;;
esac

# Run and record
rm -f "$stamp"
echo "stage $name: running $*"
start=$(date +%s)
"$@"
mkdir -p build/stamps
echo "$digest" >"$stamp"
echo "stage $name: done in $(($(date +%s) - start)) s"
