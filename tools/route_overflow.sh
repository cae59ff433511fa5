#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# route_overflow.sh   Global-route overflow against physical capacity
# ------------------------------------------------------------------------------

# Reads the last overflow line of a global-route log and appends the count of
# gcell edges beyond their physical tracks to the stage summary. Fails on any
# such edge, or when the log states no figure that can be read.
set -euo pipefail
log=$1
summary=$2

adjusted=$(awk '/gcells over the adjusted capacity/ {count = $NF} END {print count}' "$summary")
if [[ -z $adjusted ]]; then
    echo "route overflow: no adjusted count in $summary"
    exit 1
fi

line=$(grep -E '^\[INFO GRT-9010\]' "$log" | tail -1 || true)
head='^\[INFO GRT-9010\] ([0-9]+) gcell edges? exceeds? the adjusted capacity by ([0-9]+) tracks?; '
if [[ -z $line ]]; then
    if [[ $adjusted -ne 0 ]]; then
        echo "route overflow: $adjusted gcells over the adjusted capacity, but no GRT-9010 line in $log"
        exit 1
    fi
    physical=0
elif [[ $line =~ ${head}all\ have\ free\ tracks\.$ ]]; then
    physical=0
elif [[ $line =~ ${head}([0-9]+)\  ]]; then
    physical=${BASH_REMATCH[3]}
else
    echo "route overflow: unread line: $line"
    exit 1
fi

[[ -z $(tail -c 1 "$summary") ]] || echo >> "$summary"
printf '%-40s %d\n' "gcell edges over the physical capacity" "$physical" >> "$summary"
echo "route overflow: $adjusted gcells over the adjusted capacity, $physical over the physical capacity"
if [[ $physical -ne 0 ]]; then
    echo "route overflow: $physical gcell edges have no free track"
    exit 1
fi
