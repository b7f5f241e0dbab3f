#!/usr/bin/env bash
# Bench seed sweep
# Runs test=workload over a range of seeds and fails when any seed misses a figure of the
# specification: express latency above 16 cycles, egress below 1.0 words a cycle, ingress
# below 256 bits a lane cycle, or an error line.
set -uo pipefail

first=${1:-1}
last=${2:-24}
out=${3:-build/bench_seeds}
mkdir -p "$out"

# Build the bench
verilator --binary --timing -Wno-fatal -j 4 --top-module tern_dss_tb -Mdir "$out/obj" \
    tb/tern_dss_bench_pkg.sv tb/interlaken_lane_source.sv tb/xgem_egress_monitor.sv \
    tb/ahb_master.sv tb/tern_dss_tb.sv rtl/*.sv tb/models/*.v > "$out/build.log" 2>&1 || {
    echo "bench build failed, see $out/build.log"
    exit 1
}

# Run each seed and judge its figures
misses=0
for seed in $(seq "$first" "$last"); do
    log="$out/workload_$seed.log"
    "$out/obj/Vtern_dss_tb" +test=workload +seed="$seed" +period_ns=1.07167 > "$log" 2>&1
    status=$?
    latency=$(awk '/^FIGURE express_latency_cycles/ {print $3}' "$log")
    egress=$(awk '/^FIGURE egress_words_per_cycle/ {print $3}' "$log")
    ingress=$(awk '/^FIGURE ingress_bits_per_lane_cycle/ {print $3}' "$log")
    errors=$(grep -ac "ERROR" "$log")
    verdict=pass
    if [ "$status" -ne 0 ] || [ -z "$latency" ] || [ -z "$egress" ] || [ -z "$ingress" ] || [ "$errors" -ne 0 ] ||
        awk -v l="$latency" -v e="$egress" -v i="$ingress" 'BEGIN {exit !(l > 16 || e < 1.0 || i < 256)}'; then
        verdict=miss
        misses=$((misses + 1))
    fi
    printf "seed %3d  latency %3s  egress %7s  ingress %7s  errors %d  %s\n" \
        "$seed" "${latency:--}" "${egress:--}" "${ingress:--}" "$errors" "$verdict"
done

echo "seeds $first to $last: $misses missed"
[ "$misses" -eq 0 ]
