#!/usr/bin/env bash
# ==============================================================================
# ci_checks.sh
# Runs every CI check and counts the results
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

# The top's function checks with the mutant draw take most of the time and
# need nothing built, so they run beside the rest. Every other check runs in
# order; a check whose inputs failed to build fails too.
background=checks-gifu_fdg
checks=(
    tools
    lock
    synth-fdg_slice
    synth-gifu_fdg
    checks-fdg_slice
    checks-gifu_fdg_1100
    place-fdg_slice
    floorplan-check-fdg_slice
    spare-check-fdg_slice
    synth-fdg_slice_1100
    floorplan-check-fdg_slice_1100
    equiv-fdg_slice
    early-fdg_slice
    place-gifu_fdg
    floorplan-check-gifu_fdg
    spare-check-gifu_fdg
    early-gifu_fdg
    design-checks
)

log_dir=build/ci/logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

report() {
    local check=$1 status=$2 seconds=$3 result=PASS
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$check")
    fi
    printf '%-28s %s  %4d s\n' "$check" "$result" "$seconds"
    if [ "$result" = FAIL ]; then
        tail -n 15 "$log_dir/$check.log" | sed 's/^/    /'
    fi
}

background_start=$SECONDS
make --no-print-directory "$background" > "$log_dir/$background.log" 2>&1 &
background_pid=$!

for check in "${checks[@]}"; do
    start=$SECONDS
    make --no-print-directory "$check" > "$log_dir/$check.log" 2>&1
    report "$check" $? $((SECONDS - start))
done

wait "$background_pid"
report "$background" $? $((SECONDS - background_start))

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]} (logs in $log_dir)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
