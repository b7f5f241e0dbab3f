#!/usr/bin/env bash
# Bench runs kept outside the sign-off bench
# Runs each named test on a built bench, at seed 1 or at the seed given after a colon
# (write_guard:4). A run that signoff/pending lists must still fail, and one that is not
# listed must pass, so that the list follows the design. A row keyed run_NAME lists every
# seed of a test, and one keyed run_NAME_seedN lists seed N alone.
set -uo pipefail

bench=$1
shift
failed=0
for run in "$@"; do
    name=${run%%:*}
    seed=1
    log="$(dirname "$bench")/../run_$name.log"
    if [ "$run" != "$name" ]; then
        seed=${run#*:}
        log="$(dirname "$bench")/../run_${name}_$seed.log"
    fi
    echo "Running test=$name at seed $seed"
    "$bench" +test="$name" +seed="$seed" +period_ns=1.07167 > "$log" 2>&1
    grep -a "^FIGURE\|^ERROR" "$log" | head -20
    passed=0
    if [ "$(grep -a '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
        ! grep -aq '^BENCH FAIL\|^ERROR\|%Error\|Assertion failed' "$log"; then
        passed=1
    fi
    if grep -q "^run_$name \|^run_${name}_seed$seed " signoff/pending; then
        if [ "$passed" -eq 1 ]; then
            echo "test=$name at seed $seed passes but signoff/pending lists it as a miss; remove the row"
            failed=1
        else
            echo "test=$name at seed $seed fails, as its row in signoff/pending lists"
        fi
    elif [ "$passed" -eq 0 ]; then
        echo "test=$name at seed $seed failed, see $log"
        failed=1
    else
        echo "test=$name at seed $seed passed"
    fi
done
exit $failed
