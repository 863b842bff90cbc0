#!/usr/bin/env bash
# Run the proofs for the surviving mutants of the sign-off mutant check
# Each task must end as listed: PASS, or FAIL for a control that must find a difference. A task that does not
# finish within its time is undecided and counts as failed.
set -uo pipefail
cd "$(dirname "$0")"
out=${OUT:-../../build/formal}
limit=${PROOF_SECONDS:-900}
mkdir -p "$out"

passed=0
failed=0
run() {
    local file=$1 task=$2 expected=$3
    local folder="$out/${file%.sby}_$task"
    local status
    timeout "$limit" sby -f "$file" "$task" -d "$folder" > "$folder.log" 2>&1
    status=$(grep -o "DONE ([A-Z]*" "$folder.log" | tail -1 | cut -d'(' -f2)
    [ -n "$status" ] || status=UNDECIDED
    if [ "$status" = "$expected" ]; then
        passed=$((passed + 1))
        echo "proofs: $file $task: $status, as it must"
    else
        failed=$((failed + 1))
        echo "proofs: $file $task: $status where $expected is needed, see $folder.log"
    fi
}

# Mutant 109: equivalent
run counter_gate.sby prove PASS
run counter_gate.sby cover PASS
run counter_gate.sby control FAIL

# Mutant 16: observable after 2^30 stall cycles
run stall_counter.sby prove PASS
run stall_counter.sby cover PASS

# Mutant 14: equivalent in every reachable state
for task in booth level1 level2 level3 level4 sum; do
    run product.sby "$task" PASS
done
run lane_operands.sby prove PASS
run lane_operands.sby cover PASS
if python3 product_margin.py > "$out/product_margin.log" 2>&1; then
    passed=$((passed + 1))
    echo "proofs: product_margin.py: PASS, $(grep 'stays at least' "$out/product_margin.log" | head -1 | sed 's/^margin: //')"
else
    failed=$((failed + 1))
    echo "proofs: product_margin.py: FAIL, see $out/product_margin.log"
fi

echo "proofs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
