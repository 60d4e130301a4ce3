#!/usr/bin/env bash
# Timing ECO rounds on a routed level
#
# Usage: flow/scripts/eco_rounds.sh LEVEL_RESULTS ECO_RESULTS ECO_REPORTS ECO_LOGS -- ORFS_COMMAND...
#
# LEVEL_RESULTS holds the level's routed 6_final.odb; ECO_RESULTS, ECO_REPORTS
# and ECO_LOGS are the folders of its ECO variant (VARIANT_eco), and
# ORFS_COMMAND is the flow's make command for that variant. Each round runs
# flow/scripts/eco.tcl and leaves its routed result as 6_1_fill.odb.
#
# Round 1 reads ECO_PARASITICS (sign-off's extraction of the routed level;
# when it is empty the routed nets are estimated from their global-route
# guides). Every later round reads the round before's routed result and the
# extraction that round made of it (one SPEF for every corner, as sign-off's
# is), and repairs hold with a margin of ECO_HOLD_MARGIN_LATER ps (default 5)
# and setup with none.
#
# Round 2 always runs. A further round runs, up to ECO_MAX_ROUNDS in all
# (default 4), while the last round's routed result has a pin over the
# ECO's slew limit on its own extraction: nets that a round sized, split or
# buffered are routed only in that round, and can come out slower than their
# estimate. A round that routed nothing ends the rounds, since the next one
# would start from the same result. Pins left over the limit after the last
# round are reported and left to sign-off.
set -euo pipefail

if [[ $# -lt 6 || $5 != -- ]]; then
    echo "eco_rounds: usage: eco_rounds.sh LEVEL_RESULTS ECO_RESULTS ECO_REPORTS ECO_LOGS -- ORFS_COMMAND..." >&2
    exit 2
fi
# Absolute paths, with links kept as they are named
absolute() {
    if [[ $1 == /* ]]; then echo "$1"; else echo "$PWD/$1"; fi
}
level_results=$(absolute "$1")
results=$(absolute "$2")
reports=$(absolute "$3")
logs=$(absolute "$4")
mkdir -p "$results" "$reports" "$logs"
shift 5

script=$(absolute "$(dirname "$0")")/eco.tcl
max_rounds=${ECO_MAX_ROUNDS:-4}
later_hold_margin=${ECO_HOLD_MARGIN_LATER:-5}
if ! [[ $max_rounds =~ ^[0-9]+$ ]] || [[ $max_rounds -lt 2 ]]; then
    echo "eco_rounds: ECO_MAX_ROUNDS must be a whole number of at least 2, not '$max_rounds'" >&2
    exit 2
fi

# Results of an earlier run of these rounds
rm -rf "$results"/6_1_fill.odb "$results"/6_1_fill.sdc "$results"/6_eco[0-9]*.odb "$results"/eco[0-9]*_parasitics
rm -f "$reports"/5_eco*_drc.rpt "$logs"/6_eco*.log

# Names of round N: its log stem and the stem of its extraction and route
# report (eco.tcl names them eco for round 1 and ecoN after it)
stem() {
    if [[ $1 -eq 1 ]]; then echo eco; else echo "eco$1"; fi
}

# Pins over the ECO's slew limit after round N, from that round's last line
pins_over() {
    local log=$logs/6_$(stem "$1").log count
    count=$(sed -n "s/^eco: after, [0-9]* pins over the SDC's slew limit, \([0-9]*\) over [0-9.]* ps$/\1/p" "$log")
    if ! [[ $count =~ ^[0-9]+$ ]]; then
        echo "eco_rounds: round $1 gave no count of pins over the slew limit in $log" >&2
        return 1
    fi
    echo "$count"
}

# Round 1
"$@" ECO_DB="$level_results/6_final.odb" ECO_PARASITICS="${ECO_PARASITICS:+$(absolute "$ECO_PARASITICS")}" \
    RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=6_eco run

# Later rounds
round=1
while :; do
    if [[ $round -ge 2 ]]; then
        over=$(pins_over "$round")
        if [[ $over -eq 0 ]]; then
            echo "eco_rounds: round $round left no pin over the slew limit"
            break
        fi
        if [[ $round -ge $max_rounds ]]; then
            echo "eco_rounds: round $round left $over pins over the slew limit, and no round is left (ECO_MAX_ROUNDS $max_rounds); sign-off judges them"
            break
        fi
        if [[ ! -f $reports/5_$(stem "$round")_drc.rpt ]]; then
            echo "eco_rounds: round $round left $over pins over the slew limit and routed nothing, so a further round would start from the same result; sign-off judges them"
            break
        fi
        echo "eco_rounds: round $round left $over pins over the slew limit; round $((round + 1)) follows"
    fi
    mv "$results/6_1_fill.odb" "$results/6_eco$round.odb"
    mkdir -p "$results/eco${round}_parasitics"
    for corner in SS TT FF; do
        ln -s "../6_$(stem "$round").spef" "$results/eco${round}_parasitics/$corner.spef"
    done
    next=$((round + 1))
    "$@" ECO_ROUND=$next ECO_DB="$results/6_eco$round.odb" ECO_PARASITICS="$results/eco${round}_parasitics" \
        ECO_ROUTE_REPORT="$reports/5_$(stem "$round")_drc.rpt" \
        ECO_HOLD_MARGIN="$later_hold_margin" ECO_SETUP_MARGIN=0 \
        RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="6_$(stem "$next")" run
    round=$next
done
