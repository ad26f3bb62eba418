#!/bin/bash
# ============================================================================
# run_bench.sh : build the testbench and run every run
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period=1.111
jobs=${BENCH_JOBS:-4}
sources=${RTL_SOURCES:-rtl}

runs="
test=workload
test=hazards
test=backpressure
test=classes
test=registers
test=refresh
test=core_reset
test=lane_reset
test=all_resets
test=latency
test=turnaround
test=murphi
"

# Runs named on the command line replace the list, for example: tb/run_bench.sh test=hazards,seed=3
# read_latency=N fixes the read latency of a run in core cycles, for example: test=workload,read_latency=44
# error_limit=N stops a run after N failures, 20 unless set, for example: test=refresh,error_limit=400
# RTL_SOURCES names another folder of RTL, for example an exported earlier version
# BENCH_JOBS sets the build threads and the runs at a time, 4 unless set
# BENCH_BUILD names the build folder, build/bench unless set, so that two builds can run at once
# --faults runs the workload with each deliberate fault, every one of which must fail
faults=0
if [ "${1:-}" = "--faults" ]; then
    faults=1
    runs="test=workload,fault=read_data test=workload,fault=write_latency test=workload,fault=timing
test=workload,fault=tag test=workload,fault=latency_bound test=workload,fault=refresh
test=workload,fault=rate_bound test=turnaround,fault=turn_limit"
elif [ $# -gt 0 ]; then
    runs="$*"
fi

cd "$root" || exit 2
mkdir -p "$build"

# Build, never running a binary left from an earlier build. The C++ is compiled
# at -O0 because the bench's initial block becomes one coroutine of about
# 115,000 lines, which GCC compiles in about 460 s at Verilator's -Os and 47 s
# at -O0. The twelve runs then take 32 s of simulation instead of 5 s.
rm -f "$build/obj/Vksch_tb"
verilator --binary --timing -j "$jobs" -CFLAGS -O0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module ksch_tb -Mdir "$build/obj" \
    model/ksch_model_pkg.sv tb/ksch_tb_pkg.sv tb/ksch_tb_phy.sv tb/ksch_tb_port.sv tb/ksch_tb.sv \
    "$sources"/*.sv macros/*.v "$cells" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vksch_tb" ]; then
    grep -i error "$build/build.log" | head -20
    echo "BUILD FAIL, see $build/build.log"
    exit 2
fi

# Run, at most $jobs at a time, each with its plusargs and the clock period last
start=$(date +%s)
for run in $runs; do
    name=$(echo "$run" | tr '=' '-' | tr ',' '_')
    args=$(echo "$run" | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g')
    (
        begin=$(date +%s.%N)
        "$build/obj/Vksch_tb" $args +period_ns=$period > "$build/$name.log" 2>&1
        end=$(date +%s.%N)
        echo "$begin $end" > "$build/$name.time"
    ) &
    while [ "$(jobs -r | wc -l)" -ge $jobs ]; do
        sleep 0.2
    done
done
wait
finish=$(date +%s)

# Verdicts
failed=0
total=0
for run in $runs; do
    name=$(echo "$run" | tr '=' '-' | tr ',' '_')
    log=$build/$name.log
    seconds=$(awk '{ printf "%.1f", $2 - $1 }' "$build/$name.time")
    total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.1f", a + b }')
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    # the first BENCH FAIL line, else the first error, such as a failed assertion
    reason=$(grep -m 1 'BENCH FAIL' "$log")
    if [ -z "$reason" ] && [ $verdict = FAIL ]; then
        reason=$(grep -m 1 '%Error' "$log")
    fi
    printf "%-28s %-5s %6s s  %s\n" "$run" "$verdict" "$seconds" "$reason"
done
echo "runs took $total s of simulation, $((finish - start)) s of wall time"
if [ $faults -eq 1 ]; then
    count=$(echo $runs | wc -w)
    if [ $failed -eq "$count" ]; then
        echo "every deliberate fault was caught"
        exit 0
    fi
    echo "$((count - failed)) deliberate faults were not caught"
    exit 1
fi
grep -h "^FIGURE" "$build/test-workload.log" 2>/dev/null
if [ $failed -gt 0 ]; then
    echo "$failed runs failed"
    exit 1
fi
echo "all runs passed"
