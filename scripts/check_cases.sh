#!/usr/bin/env bash
# ============================================================================
# check_cases.sh : regenerate the test cases and compare
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

scratch=${1:-build/test/cases}
rm -rf "$scratch"
python3 model/gen_cases.py --out "$scratch"
diff -r -q --exclude=floorplan_bad "$scratch" tests/cases
