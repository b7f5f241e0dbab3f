#!/bin/sh
# Murphi model runs

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-build/model}
time_limit=300
threads=2
failures=0

mkdir -p "$build_dir" || exit 1

# Check the tools before any run
for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

# Generate, compile and run one configuration
run_model() {
    name=$1
    source=$2
    expect=$3
    deadlock=$4
    run_threads=$5

    echo "== $name: generating verifier"
    if ! rumur --deadlock-detection "$deadlock" --threads "$run_threads" \
        --output "$build_dir/$name.c" "$source" >"$build_dir/$name.rumur.log" 2>&1; then
        cat "$build_dir/$name.rumur.log"
        echo "FAIL: $name: rumur could not translate the model"
        failures=$((failures + 1))
        return
    fi

    echo "== $name: compiling"
    if ! cc -O2 -mcx16 -pthread -o "$build_dir/$name" "$build_dir/$name.c" >"$build_dir/$name.cc.log" 2>&1; then
        cat "$build_dir/$name.cc.log"
        echo "FAIL: $name: the verifier did not compile"
        failures=$((failures + 1))
        return
    fi

    echo "== $name: checking (limit $time_limit s, $run_threads threads)"
    start=$(date +%s)
    timeout "$time_limit" "$build_dir/$name" --counterexample-trace full >"$build_dir/$name.log" 2>&1
    status=$?
    elapsed=$(( $(date +%s) - start ))
    grep -E "states explored" "$build_dir/$name.log" | tail -n 3 | sed "s/^/   /"
    summary=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$build_dir/$name.log" | sed 's/^[[:space:]]*//')
    echo "   ${summary:-no state count} (wall ${elapsed} s)"

    # Sort the result into pass, counterexample or undecided
    if [ "$status" -eq 124 ]; then
        echo "FAIL: $name: ran past $time_limit s"
        failures=$((failures + 1))
        return
    fi
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build_dir/$name.log"; then
        result=pass
    elif grep -qE "Assertion failed|invariant .* failed" "$build_dir/$name.log"; then
        result=counterexample
        grep -E "Assertion failed|invariant .* failed" "$build_dir/$name.log" | head -n 1 | sed "s/^[[:space:]]*/   /"
    elif grep -q "deadlock" "$build_dir/$name.log"; then
        result=deadlock
    else
        result=undecided
    fi

    if [ "$result" = "$expect" ]; then
        echo "PASS: $name: $result as expected"
    else
        tail -n 20 "$build_dir/$name.log"
        echo "FAIL: $name: $result, expected $expect (log in $build_dir/$name.log)"
        failures=$((failures + 1))
    fi
}

# Derive the configurations without forwarding
for switch in ENGINE ENQUEUE DEQUEUE_ENQUEUE DEQUEUE; do
    sed "s/^  ${switch}_FORWARDING: true;/  ${switch}_FORWARDING: false;/" \
        "$model_dir/context_pipeline.m" >"$build_dir/context_pipeline_no_$(echo $switch | tr A-Z a-z)_forwarding.m"
    if cmp -s "$model_dir/context_pipeline.m" "$build_dir/context_pipeline_no_$(echo $switch | tr A-Z a-z)_forwarding.m"; then
        echo "FAIL: could not switch off ${switch}_FORWARDING"
        failures=$((failures + 1))
    fi
done

run_model messages "$model_dir/messages.m" pass stuck "$threads"
run_model context_pipeline "$model_dir/context_pipeline.m" pass off "$threads"

# Run the failing configurations on one thread, so that the trace is the shortest
run_model context_pipeline_no_engine_forwarding \
    "$build_dir/context_pipeline_no_engine_forwarding.m" counterexample off 1
run_model context_pipeline_no_enqueue_forwarding \
    "$build_dir/context_pipeline_no_enqueue_forwarding.m" counterexample off 1
run_model context_pipeline_no_dequeue_forwarding \
    "$build_dir/context_pipeline_no_dequeue_forwarding.m" counterexample off 1
run_model context_pipeline_no_dequeue_enqueue_forwarding \
    "$build_dir/context_pipeline_no_dequeue_enqueue_forwarding.m" counterexample off 1

if [ "$failures" -ne 0 ]; then
    echo "MODEL FAIL: $failures check(s) failed"
    exit 1
fi
echo "MODEL PASS"
