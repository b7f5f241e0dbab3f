#!/usr/bin/env bash
# Express latency sweep
# Runs one bench test (TEST, test=express_short_two by default) over a range of seeds and
# prints EXPRESS_LATENCY0 and EXPRESS_LATENCY1 of each seed, then the largest of each port
# with the seed that reads it. test=workload is read from its register note. PLUSARGS adds
# plusargs to every run, such as +framers=ready. A bench in OUT/obj is reused when it is newer
# than every source. The sweep fails on a run that reports no latency or prints an error other
# than a latency over 16 cycles.
set -uo pipefail

first=${1:-1}
last=${2:-32}
out=${3:-build/latency_sweep}
test=${TEST:-express_short_two}
jobs=${SEED_JOBS:-2}
plusargs=${PLUSARGS:-}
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
tag=$test
if [ -n "$plusargs" ]; then
    tag=${test}_$(echo "$plusargs" | tr -cs 'a-zA-Z0-9' '_' | sed 's/^_//; s/_$//')
fi
echo "Running test=$test ${plusargs:+$plusargs }at seeds $first to $last, $jobs at a time"
seq "$first" "$last" | xargs -P "$jobs" -I{} sh -c \
    "'$bench' +test=$test +seed={} +period_ns=1.07167 $plusargs > '$out/${tag}_{}.log' 2>&1"

# Read both registers from each log
largest=(0 0)
largest_seed=(- -)
over=0
broken=0
for seed in $(seq "$first" "$last"); do
    log="$out/${tag}_$seed.log"
    latency=()
    for port in 0 1; do
        value=$(awk -v name="express_latency_port${port}_cycles" '$1 == "FIGURE" && $2 == name {print $3}' "$log")
        if [ -z "$value" ]; then
            value=$(sed -n "s/.*express latency registers: port 0 \([0-9]*\), port 1 \([0-9]*\) cycles.*/\\$((port + 1))/p" "$log")
        fi
        latency[$port]=${value:--}
        if [ -n "$value" ] && [ "$value" -gt "${largest[$port]}" ]; then
            largest[$port]=$value
            largest_seed[$port]=$seed
        fi
    done
    others=$(grep -a '^ERROR\|%Error' "$log" | grep -av 'EXPRESS_LATENCY[01] reads\|express latency [0-9]* cycles' | head -n 1 | cut -c 1-80)
    verdict=pass
    if [ "${latency[0]}" = - ] || [ "${latency[1]}" = - ] || [ -n "$others" ]; then
        verdict="broken ${others:-no latency read}"
        broken=$((broken + 1))
    elif [ "${latency[0]}" -gt 16 ] || [ "${latency[1]}" -gt 16 ]; then
        verdict="over 16"
        over=$((over + 1))
    fi
    printf "seed %3d  EXPRESS_LATENCY0 %3s  EXPRESS_LATENCY1 %3s  %s\n" "$seed" "${latency[0]}" "${latency[1]}" "$verdict"
done

echo "test=$test ${plusargs:+$plusargs }seeds $first to $last: $over over 16 cycles, $broken broken runs"
echo "largest EXPRESS_LATENCY0 ${largest[0]} (seed ${largest_seed[0]}), EXPRESS_LATENCY1 ${largest[1]} (seed ${largest_seed[1]})"
[ "$broken" -eq 0 ]
