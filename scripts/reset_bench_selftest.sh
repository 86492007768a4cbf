#!/usr/bin/env bash
# ============================================================================
# reset_bench_selftest.sh : reset bench against a copy with mends undone
# ============================================================================

set -uo pipefail

usage() {
    echo "usage: scripts/reset_bench_selftest.sh [--work DIR]" >&2
    exit 2
}

work=""
case $# in
    0) ;;
    2) [ "$1" = --work ] || usage; work=$(realpath -m "$2") ;;
    *) usage ;;
esac

cd "$(dirname "$0")/.."
work=${work:-build/test/reset_selftest}
rm -rf "$work" && mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"

# ---- undo five mends -----------------------------------------------------------
# Each edit must apply, and each must make its own case fail.
edit() {
    local file=$1 from=$2 to=$3
    grep -qF "$from" "$work/rtl/$file" || { echo "reset_bench_selftest: '$from' not found in $file"; exit 1; }
    python3 - "$work/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
}

edit reset_sync.sv "sample_q <= {sample_q[0], release_q[0]};" "sample_q <= {sample_q[0], rst_in_n};"
edit sequencer.sv "(state_q == STATE_HELD) && !holds_clear," "state_q == STATE_HELD,"
edit axi_slave.sv "assign csr_latch_valid = bridge_q && " "assign csr_latch_valid = 1'b1 || "
edit axi_slave.sv "assign bridge_req_valid  = handshake_q && bridge_q;" "assign bridge_req_valid  = accept && !local_access;"
edit fabric_bridge.sv "assign bus_req_valid = bus_req_valid_q && !next_clear;" "assign bus_req_valid = bus_req_valid_q;"

# ---- the bench must fail on each ---------------------------------------------
scripts/reset_bench.sh --rtl "$work/rtl" --work "$work/bench" > "$work/bench.log" 2>&1
status=$?
cat "$work/bench.log" | grep -E '^RESET '
if [ "$status" -eq 0 ]; then
    echo "reset_bench_selftest: FAIL, the bench passed on the changed copy"
    exit 1
fi
missed=""
for name in pulse_config wait_held read_latch cut_write cut_start core_pulse_write core_pulse_start; do
    grep -q "^RESET CASE $name FAIL" "$work/bench.log" || missed="$missed $name"
done
if [ -n "$missed" ]; then
    echo "reset_bench_selftest: FAIL, these cases passed on the changed copy:$missed"
    exit 1
fi
echo "reset_bench_selftest: PASS, pulse_config, wait_held, read_latch, cut_write, cut_start, core_pulse_write and core_pulse_start fail on the changed copy"
