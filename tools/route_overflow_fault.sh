#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# route_overflow_fault.sh   Overflow check on planted bad logs
# ------------------------------------------------------------------------------

# Each planted log must make the overflow check fail: edges without a free
# track, and an overflow that the log leaves without its line.
set -uo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check=$(dirname "$0")/route_overflow.sh
status=0

printf '%-40s %d\n' "gcells over the adjusted capacity" 9 > "$work/summary.rpt"
echo "[INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 12 tracks; 3 have no free track." > "$work/short.log"
if "$check" "$work/short.log" "$work/summary.rpt"; then
    echo "FAULT MISSED: edges without a free track passed"
    status=1
fi

printf '%-40s %d\n' "gcells over the adjusted capacity" 9 > "$work/summary.rpt"
echo "[INFO GRT-0018] Total wirelength: 4868416 um" > "$work/silent.log"
if "$check" "$work/silent.log" "$work/summary.rpt"; then
    echo "FAULT MISSED: an overflow without its line passed"
    status=1
fi

[[ $status -eq 0 ]] && echo "route overflow check failed on both planted logs"
exit $status
