#!/usr/bin/env bash
# ============================================================================
# four_state_sim.sh  Four-state reset simulation of the RTL in Icarus
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=${CHECK_OUT:-build/check}/four_state
design=${FOUR_STATE_DESIGN:-design.json}
rtl=${FOUR_STATE_RTL:-$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")}
mkdir -p "$out"
if [ -z "$rtl" ]; then
  echo "FAIL  four_state_sim: no RTL files in $design"
  exit 1
fi
for file in $rtl; do
  if [ ! -f "$file" ]; then
    echo "FAIL  four_state_sim: $file of $design is missing"
    exit 1
  fi
done
echo "four_state_sim: RTL of $design"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Icarus warns that some always_comb blocks wake on whole vectors, which
# costs time only, so those lines are dropped from the log
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
    $rtl rtl/sram/fakeregfile_128x64.sv check/clock_gate.v check/four_state_tb.sv \
    >"$out/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/build.log" | head -20
  echo "FAIL  four_state_sim: Icarus could not build the RTL"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
for start in both core_first apb_first; do
  timeout 600 vvp -n "$out/four_state.vvp" +start=$start >"$out/$start.log" 2>&1
  grep -E "^(PASS|FAIL)" "$out/$start.log"
  if ! grep -q "^PASS  four_state_sim start=$start" "$out/$start.log" || grep -q "^FAIL" "$out/$start.log"; then
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL  four_state_sim: $failed of 3 runs found an unknown control output"
  exit 1
fi
echo "PASS  four_state_sim: 3 of 3 runs with every control output known"
