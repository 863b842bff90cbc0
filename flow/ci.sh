#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
config=${SIGNOFF_CONFIG:-signoff/rans_enc.toml}
passed=0
failed=0

# run one step and count it
step() {
    local name=$1
    shift
    echo "ci: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED"
    fi
}

# Make the run-time SRAM views that the sign-off configuration names
step "SRAM views" make sram-views

# Check the lock, the design files, the bench runs, coverage and the mutants
step "sign-off function" signoff run "$config" --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Run the bench on the one-lane build
step "one-lane bench" make test-one-lane

# Build through global placement; each stage stops on its own checks
step "flow through global placement" make global_place

# Hold the placed design's constraints and taps to the limits
if [ -f build/global_place/rans_enc.odb ]; then
    step "early sign-off" signoff run "$config" --early build/global_place/rans_enc.odb --out build/signoff/ci_early
    step "floorplan and scan targets" make check-floorplan
else
    failed=$((failed + 2))
    echo "ci: early sign-off and floorplan checks FAILED: no placed database"
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
