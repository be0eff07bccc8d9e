#!/usr/bin/env bash
# Builds the testbench once with Verilator and runs every line of tb/runs.txt.
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/tb
jobs=${BENCH_JOBS:-4}
period_ns=${PERIOD_NS:-0.74}
mkdir -p "$out/logs"

# every RTL file must be in the list
for file in rtl/*.v; do
    if ! grep -qx "$file" tb/bench.f; then
        echo "tb/bench.f misses $file" >&2
        exit 1
    fi
done

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module urchin_dca_tb -Itb -f tb/bench.f \
    -Mdir "$out/obj" -o urchin_dca_tb > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log" >&2
    exit 1
}

run_one() {
    local args=$1
    local name
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    local log="$out/logs/$name.log"
    local start end status
    start=$(date +%s.%N)
    status=0
    # shellcheck disable=SC2086
    "$out/obj/urchin_dca_tb" $args +period_ns=$period_ns > "$log" 2>&1 || status=$?
    end=$(date +%s.%N)
    # Verilator's own report lines after $finish start with "- "
    if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
        ! grep -q "BENCH FAIL" "$log"; then
        printf "PASS  %-28s %6.2f s\n" "$name" "$(echo "$end - $start" | bc)"
    else
        printf "FAIL  %-28s %6.2f s  %s\n" "$name" "$(echo "$end - $start" | bc)" \
            "$(grep -m1 -E 'BENCH ERROR|BENCH FAIL|Error' "$log" || tail -n 1 "$log")"
    fi
}
export -f run_one
export out period_ns

start=$(date +%s.%N)
grep -v '^\s*$' tb/runs.txt | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$out/summary.txt"
end=$(date +%s.%N)
total=$(awk '{s += $3} END {printf "%.1f", s}' "$out/summary.txt")
printf "runs %s s in all, wall %.1f s with %d jobs\n" "$total" "$(echo "$end - $start" | bc)" "$jobs" |
    tee -a "$out/summary.txt"
grep -h '^FIGURE' "$out"/logs/*.log || true

! grep -q '^FAIL' "$out/summary.txt"
