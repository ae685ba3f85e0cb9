#!/bin/bash
# Run one of the project's own checks with a time limit and print its verdict line

# Arguments: [--expect-fail] NAME LOG SECONDS COMMAND...
expect_fail=0
if [ "$1" = "--expect-fail" ]; then
    expect_fail=1
    shift
fi
name=$1
log=$2
seconds=$3
shift 3

mkdir -p "$(dirname "$log")"
start=$(date +%s.%N)
timeout --kill-after=10 "$seconds" "$@" > "$log" 2>&1
status=$?
elapsed=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")

passes=$(grep -c '^CHECK PASS' "$log")
failures=$(grep -c '^CHECK FAIL' "$log")
verdict_line=$(grep -m 1 '^CHECK \(PASS\|FAIL\)' "$log" | sed 's/^CHECK //')

# A pass is exit 0 with one CHECK PASS line and no CHECK FAIL; anything else fails
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    result="FAIL: timed out after $seconds s"
elif [ "$passes" -eq 1 ] && [ "$failures" -eq 0 ] && [ "$status" -eq 0 ]; then
    result="$verdict_line"
elif [ "$failures" -gt 0 ]; then
    result="$(grep -m 1 '^CHECK FAIL' "$log" | sed 's/^CHECK //') (exit $status)"
elif [ "$passes" -eq 1 ]; then
    result="FAIL: exit $status after a pass line"
else
    result="FAIL: no verdict, exit $status; last lines of $log:"
fi

# On a damaged input the check must fail
if [ "$expect_fail" -eq 1 ]; then
    case $result in
        FAIL*)
            echo "$name: $result [failed on the damaged input, as it must] (${elapsed} s)"
            exit 0
            ;;
        *)
            echo "$name: FAIL: passed on a damaged input: $result (${elapsed} s)"
            exit 1
            ;;
    esac
fi

echo "$name: $result (${elapsed} s, log $log)"
case $result in
    PASS*)
        exit 0
        ;;
    "FAIL: no verdict"*)
        tail -n 15 "$log"
        exit 1
        ;;
    *)
        grep -v '^CHECK' "$log" | grep -m 20 '^[a-z_]*: ' || true
        exit 1
        ;;
esac
