#!/usr/bin/env bash
# ============================================================================
# reset_bench.sh : build and run the reset bench
# ============================================================================

set -uo pipefail

usage() {
    echo "usage: scripts/reset_bench.sh [--rtl DIR] [--work DIR]" >&2
    exit 2
}

rtl_dir=""
work=""
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)  [ $# -ge 2 ] || usage; rtl_dir=$(realpath "$2"); shift 2 ;;
        --work) [ $# -ge 2 ] || usage; work=$(realpath -m "$2"); shift 2 ;;
        *)      usage ;;
    esac
done

cd "$(dirname "$0")/.."
rtl_dir=${rtl_dir:-$PWD/rtl}
work=${work:-$PWD/build/reset_bench}

cases=(pulse_config pulse_bridge core_reset_ready setup_window_resp setup_window_req wait_held read_latch
       cut_write cut_start core_pulse_write core_pulse_start)
case_seconds=150
parallel=4

# ---- sources -------------------------------------------------------------------
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_"
rtl=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + "/" + name.split("/", 1)[1])
' "$rtl_dir")
for file in $rtl; do
    [ -f "$file" ] || { echo "reset_bench: $file is missing"; exit 1; }
done

# ---- build ---------------------------------------------------------------------
mkdir -p "$work/logs"
echo "reset_bench: RTL from $rtl_dir, work in $work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module reset_tb --Mdir "$work/obj" -o sim \
    "${sram}core_behavioral_bm_bist.v" "${sram}256x48_c2_bm_bist.v" "${sram}256x64_c2_bm_bist.v" \
    "${sram}256x32_c2_bm_bist.v" tb/clock_gate_cell.sv $rtl tb/reset_tb.sv \
    > "$work/build.log" 2>&1 || {
    tail -n 30 "$work/build.log"
    echo "reset_bench: build failed (see $work/build.log)"
    echo "RESET BENCH FAIL"
    exit 1
}

# ---- run -----------------------------------------------------------------------
run_case() {
    local name=$1
    local status=0
    timeout "$case_seconds" "$work/obj/sim" "+test=$name" > "$work/logs/$name.log" 2>&1 || status=$?
    echo "$status" > "$work/logs/$name.status"
}

for name in "${cases[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    run_case "$name" &
done
wait

# ---- verdicts ------------------------------------------------------------------
failed=0
for name in "${cases[@]}"; do
    log="$work/logs/$name.log"
    status=$(cat "$work/logs/$name.status" 2>/dev/null || echo missing)
    lines=$(grep -cE "^RESET CASE $name (PASS|FAIL)" "$log")
    line=$(grep -E "^RESET CASE $name (PASS|FAIL)" "$log" | head -n 1)
    if [ "$status" = 124 ]; then
        line="RESET CASE $name FAIL timed out after $case_seconds s"
    elif [ "$lines" -ne 1 ]; then
        line="RESET CASE $name FAIL $lines verdict lines, exit status $status"
    elif [ "$status" != 0 ]; then
        line="RESET CASE $name FAIL exit status $status after: $line"
    fi
    echo "$line"
    case "$line" in
        "RESET CASE $name PASS") ;;
        *) failed=$((failed + 1)) ;;
    esac
done

if [ "$failed" -eq 0 ]; then
    echo "RESET BENCH PASS"
    exit 0
fi
echo "RESET BENCH FAIL"
exit 1
