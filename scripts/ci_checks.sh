#!/usr/bin/env bash
# ==============================================================================
# ci_checks.sh
# Runs every CI check and counts the results
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

# Checks in order; a check whose inputs failed to build fails too.
checks=(
    tools
    lock
    synth-fdg_slice
    synth-gifu_fdg
    checks-fdg_slice
    checks-gifu_fdg
    place-fdg_slice
    floorplan-check-fdg_slice
    spare-check-fdg_slice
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

for check in "${checks[@]}"; do
    start=$SECONDS
    if make --no-print-directory "$check" > "$log_dir/$check.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$check")
    fi
    printf '%-28s %s  %4d s\n' "$check" "$result" $((SECONDS - start))
    if [ "$result" = FAIL ]; then
        tail -n 15 "$log_dir/$check.log" | sed 's/^/    /'
    fi
done

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]} (logs in $log_dir)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
