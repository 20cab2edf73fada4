#!/bin/bash
# ============================================================================
# rounds.sh         ECO rounds of a revision
# ============================================================================

# Usage: rounds.sh FLOW_DIR ROUNDS THREADS
#
# The base's rounds (flow/eco_rounds.sh) with the revision's round script,
# flow/eco/round.tcl, in place of flow/tcl/eco.tcl: see that script for
# why. The two drivers differ in that name only, and stay apart so that
# the base's ECO stage key, which digests flow/eco_rounds.sh, and the
# routed base of run 16 hold until the base is laid out again.
set -eo pipefail

export FLOW_DIR=$1
rounds=$2
threads=$3
openroad_run() {
  openroad -no_init -no_splash -exit -threads "$threads" -log "$FLOW_DIR/logs/$1.log" "$2"
}

mkdir -p "$FLOW_DIR/logs" "$FLOW_DIR/reports"
rm -f "$FLOW_DIR/5_3_eco_repaired.odb" "$FLOW_DIR/5_3_eco.odb"
for round in $(seq "$rounds"); do
  export ECO_SOURCE=5_3_eco
  [ "$round" -gt 1 ] || ECO_SOURCE=5_2_route
  rm -f "$FLOW_DIR/5_3_eco_repaired.odb" "$FLOW_DIR/reports/eco_free_pins.txt"
  openroad_run eco flow/eco/round.tcl
  cp "$FLOW_DIR/logs/eco.log" "$FLOW_DIR/logs/eco_round_$round.log"
  [ -f "$FLOW_DIR/5_3_eco_repaired.odb" ] || break

  for attempt in 1 2 3 4 5; do
    if openroad_run eco_route flow/tcl/eco_route.tcl; then
      break
    fi
    pins=$(grep -o 'DRT-1231\] Pin [^ ]*' "$FLOW_DIR/logs/eco_route.log" | cut -d' ' -f3 | sort -u || true)
    if [ -z "$pins" ] || [ "$attempt" -eq 5 ]; then
      exit 1
    fi
    echo "$pins" >> "$FLOW_DIR/reports/eco_free_pins.txt"
  done
  cp "$FLOW_DIR/logs/eco_route.log" "$FLOW_DIR/logs/eco_route_round_$round.log"
done
