#!/usr/bin/env bash
# Bench seed sweep
# Runs one bench test (TEST, test=workload by default) over a range of seeds. A workload seed
# is missed when it misses a figure of the specification: express latency above 16 cycles,
# egress below 1.0 words a cycle, ingress below 256 bits a lane cycle, or an error line. Any
# other test is missed when it does not end in BENCH PASS or prints an error line. With a
# list of seeds that stand as listed misses (LISTED_MISSES), it fails on any other miss and
# on a listed seed that now passes, so that the list follows the design; without one it
# fails on any miss.
set -uo pipefail

first=${1:-1}
last=${2:-24}
out=${3:-build/bench_seeds}
test=${TEST:-workload}
jobs=${SEED_JOBS:-4}
listed=" ${LISTED_MISSES:-} "
mkdir -p "$out"

# Build the bench unless the build is newer than every source
sources=(tb/tern_dss_bench_pkg.sv tb/interlaken_lane_source.sv tb/xgem_egress_monitor.sv
    tb/ahb_master.sv tb/tern_dss_tb.sv rtl/*.sv tb/models/*.v)
bench=$out/obj/Vtern_dss_tb
if [ -x "$bench" ] && [ -z "$(find "${sources[@]}" -newer "$bench")" ]; then
    echo "Reusing the bench in $out/obj"
else
    echo "Building the bench in $out/obj"
    verilator --binary --timing -Wno-fatal -j "$jobs" --top-module tern_dss_tb -Mdir "$out/obj" \
        "${sources[@]}" > "$out/build.log" 2>&1 || {
        echo "bench build failed, see $out/build.log"
        exit 1
    }
fi

# Run the seeds side by side
echo "Running test=$test at seeds $first to $last, $jobs at a time"
seq "$first" "$last" | xargs -P "$jobs" -I{} sh -c \
    "'$bench' +test=$test +seed={} +period_ns=1.07167 > '$out/${test}_{}.log' 2>&1; echo \$? > '$out/${test}_{}.status'"

# Judge each seed
misses=0
unlisted=0
fixed=0
for seed in $(seq "$first" "$last"); do
    log="$out/${test}_$seed.log"
    status=$(cat "$out/${test}_$seed.status" 2>/dev/null || echo 1)
    errors=$(grep -ac "ERROR" "$log")
    verdict=pass
    if [ "$test" = workload ]; then
        latency=$(awk '/^FIGURE express_latency_cycles/ {print $3}' "$log")
        egress=$(awk '/^FIGURE egress_words_per_cycle/ {print $3}' "$log")
        ingress=$(awk '/^FIGURE ingress_bits_per_lane_cycle/ {print $3}' "$log")
        if [ "$status" -ne 0 ] || [ -z "$latency" ] || [ -z "$egress" ] || [ -z "$ingress" ] || [ "$errors" -ne 0 ] ||
            awk -v l="$latency" -v e="$egress" -v i="$ingress" 'BEGIN {exit !(l > 16 || e < 1.0 || i < 256)}'; then
            verdict=miss
        fi
        detail=$(printf "latency %3s  egress %7s  ingress %7s" "${latency:--}" "${egress:--}" "${ingress:--}")
    else
        ending=$(grep -a '^BENCH ' "$log" | tail -n 1)
        if [ "$status" -ne 0 ] || [ "$ending" != "BENCH PASS" ] || [ "$errors" -ne 0 ] ||
            grep -aq '%Error\|Assertion failed' "$log"; then
            verdict=miss
        fi
        detail=$(grep -a "^ERROR" "$log" | head -n 1 | cut -c 1-90)
        detail=${detail:-${ending:-no BENCH line}}
    fi
    if [ "$verdict" = miss ]; then
        misses=$((misses + 1))
        if [[ "$listed" == *" $seed "* ]]; then
            verdict="miss (listed)"
        else
            unlisted=$((unlisted + 1))
        fi
    elif [[ "$listed" == *" $seed "* ]]; then
        verdict="pass, but listed as a miss"
        fixed=$((fixed + 1))
    fi
    printf "seed %3d  %s  errors %d  %s\n" "$seed" "$detail" "$errors" "$verdict"
done

echo "test=$test seeds $first to $last: $misses missed, $unlisted of them not listed, $fixed listed seeds passed"
if [ -n "${LISTED_MISSES:-}" ]; then
    [ "$unlisted" -eq 0 ] && [ "$fixed" -eq 0 ]
else
    [ "$misses" -eq 0 ]
fi
