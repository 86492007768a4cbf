#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : Icarus shift simulation through every scan chain
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

selftest=0
if [ "${1:-}" = "--selftest" ]; then
    selftest=1
    shift
fi
if [ $# -gt 1 ] || [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
    echo "usage: scripts/scan_shift.sh [--selftest] [netlist]" >&2
    exit 2
fi

results=build/flow/results/ihp-sg13g2/weevil_csre/base
netlist=${1:-${SCAN_SHIFT_NETLIST:-$results/6_final.v}}
record=${SCAN_SHIFT_RECORD:-$(dirname "$netlist")/scan_chains.txt}
work=build/scan_shift
: "${PDK_ROOT:?is not set}"
stdcell="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# ============================================================================
# Check of one netlist
# ============================================================================

# Traces, compiles and simulates one netlist in its own folder.  Prints one
# line starting with "scan_shift: PASS" or "scan_shift: FAIL".
# The whole check of run 13's final netlist took 3 min 55 s alone, and its
# simulation ran past 300 s with the machine shared, so the limit is 900 s.
shift_check() {
    local netlist=$1 record=$2 folder=$3 limit=${4:-${SCAN_SHIFT_TIMEOUT:-900}}
    rm -rf "$folder"
    mkdir -p "$folder"

    # ---- trace ----
    if ! timeout 300 python3 scripts/scan_shift.py "$netlist" --work "$folder" --record "$record"; then
        echo "scan_shift: FAIL, the chains of $netlist could not be traced"
        return 1
    fi
    local simulated=$netlist
    if [ -f "$folder/netlist_renamed.v" ]; then
        simulated=$folder/netlist_renamed.v
    fi

    # ---- models ----
    # With zero delays a flop whose clock passes more buffers or clock gates
    # samples its neighbour's new value.  The run-time copy of the kit models
    # gives every flop and latch output 100 ps.
    sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #(0.1) (\2, int_fwire_\3);/' \
        "$stdcell/sg13g2_stdcell.v" > "$folder/sg13g2_stdcell_qdelay.v"
    if ! grep -q "buf #(0.1) (Q, int_fwire_IQ)" "$folder/sg13g2_stdcell_qdelay.v"; then
        echo "scan_shift: FAIL, the kit flop models no longer match the output delay edit"
        return 1
    fi
    local memories=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    local master
    for master in $(grep -oE "^\s*RM_IHPSG13_[A-Za-z0-9_]+" "$simulated" | sort -u); do
        memories+=("$sram/$master.v")
    done

    # ---- compile ----
    if ! timeout 300 iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$folder/scan_shift.vvp" \
        "${memories[@]}" \
        "$folder/sg13g2_stdcell_qdelay.v" \
        "$stdcell/sg13g2_udp.v" \
        "$simulated" \
        tb/scan_shift_tb.sv \
        > "$folder/compile.log" 2>&1; then
        grep -v "ifnone with an edge-sensitive path" "$folder/compile.log" | head -n 20
        echo "scan_shift: FAIL, compile failed (see $folder/compile.log)"
        return 1
    fi

    # ---- simulate ----
    local status=0
    timeout "$limit" vvp -n "$folder/scan_shift.vvp" +chains="$folder/chains.txt" \
        > "$folder/sim.log" 2>&1 || status=$?
    grep -E "^SCAN_SHIFT|FATAL|rror" "$folder/sim.log" | sed 's/^SCAN_SHIFT //' || true
    if [ $status -eq 124 ]; then
        echo "scan_shift: FAIL, the simulation timed out after $limit s"
        return 1
    fi

    # ---- verdict ----
    local chains passed
    chains=$(wc -l < "$folder/chains.txt")
    passed=$(grep -cE "^SCAN_SHIFT chain [0-9]+ .* PASS$" "$folder/sim.log" || true)
    if [ $status -ne 0 ] || ! grep -q "^SCAN_SHIFT DONE [0-9]* cycles, 0 chains failed" "$folder/sim.log"; then
        echo "scan_shift: FAIL, $passed of $chains chains shifted correctly (exit status $status, see $folder/sim.log)"
        return 1
    fi
    if [ "$passed" -ne "$chains" ]; then
        echo "scan_shift: FAIL, $passed of $chains chains reported (see $folder/sim.log)"
        return 1
    fi
    echo "scan_shift: PASS, all $chains chains shift correctly"
}

# ============================================================================
# Normal run
# ============================================================================

if [ $selftest -eq 0 ]; then
    if shift_check "$netlist" "$record" "$work/check"; then
        exit 0
    fi
    exit 1
fi

# ============================================================================
# Self-test
# ============================================================================

# Every bad input must fail.  The scan enable cut and the time-out case pass
# the trace and fail only in simulation.  The scan enable copy also inverts one
# link and clocks two flops on the falling edge in three other chains, which
# must still pass.
cases=$work/selftest
rm -rf "$cases"
mkdir -p "$cases"
failed=0

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    local status=0
    "$@" > "$cases/$name.log" 2>&1 || status=$?
    if [ $status -ne 0 ] && grep -qE "$pattern" "$cases/$name.log"; then
        echo "bad input $name: check failed as it must ($(grep -E "$pattern" "$cases/$name.log" | head -n 1))"
    else
        echo "bad input $name: check did not fail as expected (exit $status, see $cases/$name.log)"
        failed=$((failed + 1))
    fi
}

if [ ! -f "$netlist" ]; then
    echo "scan_shift selftest: no netlist at $netlist"
    exit 1
fi
if ! python3 scripts/scan_shift.py "$netlist" --work "$cases" --output "$cases" \
    --damage scan_input=2 --damage links=5 --damage scan_enable=4; then
    echo "scan_shift selftest: cannot damage $netlist"
    exit 1
fi

expect_failure missing_netlist "no netlist at" \
    shift_check "$cases/absent.v" "$record" "$cases/missing_netlist"
expect_failure scan_input "chain 2: |chains [0-9]+ and 2" \
    shift_check "$cases/scan_input.v" "$record" "$cases/scan_input"
expect_failure links "on no chain" \
    shift_check "$cases/links.v" "$record" "$cases/links"
expect_failure scan_enable "^chain 4 .* FAIL" \
    shift_check "$cases/scan_enable.v" "$record" "$cases/scan_enable"
if ! grep -q "FAIL, 7 of 8 chains" "$cases/scan_enable.log"; then
    echo "bad input scan_enable: chains other than chain 4 failed too"
    failed=$((failed + 1))
fi
expect_failure time_out "timed out" \
    shift_check "$netlist" "$record" "$cases/time_out" 10

if [ $failed -eq 0 ]; then
    echo "scan_shift selftest: every bad input failed as it must"
    exit 0
fi
echo "scan_shift selftest: $failed bad inputs were not caught"
exit 1
