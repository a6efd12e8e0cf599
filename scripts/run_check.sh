#!/bin/bash
# Runs one layout check under a time limit and prints its verdict line
# Usage: run_check.sh [--expect-fail PATTERN]... NAME LOG SECONDS COMMAND...

expected=()
while [ "$1" = "--expect-fail" ]; do
    expected+=("$2")
    shift 2
done
name=$1
log=$2
limit=$3
shift 3

mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout "$limit" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep '^miss: ' "$log" | head -n 20
verdict=$(grep -E "^$name (PASS|FAIL)" "$log" | tail -n 1)
if [ -z "$verdict" ]; then
    reason="stopped with exit status $status"
    [ "$status" -eq 124 ] && reason="timed out after $limit s"
    verdict="$name FAIL: $reason, see $log"
    status=1
elif [ "$status" -eq 0 ] && [[ "$verdict" != "$name PASS"* ]]; then
    status=1
elif [ "$status" -ne 0 ] && [[ "$verdict" == "$name PASS"* ]]; then
    verdict="$name FAIL: exit status $status after a pass, see $log"
fi
echo "$verdict ($seconds s)"

# Self-test on a bad input: the check must fail, with every expected miss
if [ ${#expected[@]} -gt 0 ]; then
    if [ "$status" -eq 0 ]; then
        echo "self-test $name FAIL: the check passed a bad input"
        exit 1
    fi
    for pattern in "${expected[@]}"; do
        if ! grep -q -e "$pattern" "$log"; then
            echo "self-test $name FAIL: no line matches '$pattern' in $log"
            exit 1
        fi
    done
    echo "self-test $name PASS: the bad input failed as expected"
    exit 0
fi
exit "$status"
