#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# test_steps.sh   Test steps of make test
# ------------------------------------------------------------------------------

set -uo pipefail

log_dir=build/test
mkdir -p "$log_dir"
passed=0
failed=0

# Runs one step into its own log and counts it.
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
        return 0
    fi
    failed=$((failed + 1))
    tail -40 "$log_dir/$name.log"
    echo "FAIL $name ($((SECONDS - start)) s), log in $log_dir/$name.log"
    return 1
}

# A step that needs an earlier one fails unrun when that one failed.
unrun() {
    failed=$((failed + 1))
    echo "FAIL $1 (not run, because make $2 failed)"
}

step tools make tools-check
step signoff signoff run signoff/busia_anc.toml --only lock,design,bench,coverage,mutants --out build/signoff_test
step signoff-130 signoff run signoff/busia_anc_130.toml --only lock,design,bench,coverage,mutants --out build/signoff_test_130
step bench-four-state make bench-four-state
step bench-fault make bench-fault
step memory-mutants make memory-mutants
step memory-mutants-fault make memory-mutants-fault
step route-overflow-fault make route-overflow-fault
step wide-space-fault make wide-space-fault

placed=0
step place make place && placed=1
for target in equiv early check-floorplan check-floorplan-fault; do
    if ((placed)); then
        step "$target" make "$target"
    else
        unrun "$target" place
    fi
done

step equiv-rtl make equiv-rtl
step equiv-rtl-fault make equiv-rtl-fault

step reset-check make reset-check
step reset-check-fault make reset-check-fault

echo "$passed passed, $failed failed"
((failed == 0))
