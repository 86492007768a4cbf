#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : Icarus check for unknown control outputs after reset
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

selftest=0
if [ "${1:-}" = "--selftest" ]; then
    selftest=1
elif [ $# -gt 0 ]; then
    echo "usage: scripts/xcheck.sh [--selftest]" >&2
    exit 2
fi

# ---- sources -------------------------------------------------------------------
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
stdcell="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
work=build/xcheck
mkdir -p "$work"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ---- elaborate ---------------------------------------------------------------------
# Icarus cannot parse the RTL's struct members and array parameters, so the run
# simulates the RTL as yosys elaborates it: processes only, with no optimization
# that could hide an unknown value.
lib="$PDK_ROOT/ihp-sg13g2/libs.ref"
yosys -q -l "$work/elaborate.log" -p "
    read_liberty -lib $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_slang $rtl --top weevil_csre
    hierarchy -top weevil_csre
    proc
    bwmuxmap
    demuxmap
    opt_clean
    write_verilog -noattr $work/weevil_csre_elaborated.v" || {
    echo "xcheck: elaboration failed (see $work/elaborate.log)"
    exit 1
}

# ---- compile -------------------------------------------------------------------
iverilog -g2012 -DFUNCTIONAL -s weevil_xcheck_tb -o "$work/xcheck.vvp" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$stdcell/sg13g2_stdcell.v" \
    "$stdcell/sg13g2_udp.v" \
    "$work/weevil_csre_elaborated.v" \
    tb/weevil_xcheck_tb.sv \
    > "$work/compile.log" 2>&1 || {
    grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | head -n 40
    echo "xcheck: compile failed (see $work/compile.log)"
    exit 1
}

# ---- simulate ------------------------------------------------------------------
plusargs=""
if [ $selftest -eq 1 ]; then
    plusargs="+skip_reset"
fi

status=0
timeout 300 vvp -n "$work/xcheck.vvp" $plusargs > "$work/sim.log" 2>&1 || status=$?
if [ $selftest -eq 1 ]; then
    grep -E "XCHECK FAIL [0-9]+ unknown" "$work/sim.log" || true
else
    grep -E "XCHECK|FATAL|rror" "$work/sim.log" || true
fi

passed=0
if [ $status -eq 0 ] && [ "$(tail -n 2 "$work/sim.log" | grep -c '^XCHECK PASS')" -eq 1 ]; then
    passed=1
fi

if [ $selftest -eq 1 ]; then
    if [ $passed -eq 0 ] && grep -q "^XCHECK FAIL" "$work/sim.log"; then
        echo "xcheck selftest: unknown outputs detected without reset, as expected"
        exit 0
    fi
    echo "xcheck selftest: the check did not fail without reset"
    exit 1
fi

if [ $passed -eq 1 ]; then
    echo "xcheck: no unknown control output after reset"
    exit 0
fi
echo "xcheck: failed (exit status $status, see $work/sim.log)"
exit 1
