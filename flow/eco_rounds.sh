#!/bin/bash
# ============================================================================
# eco_rounds.sh     ECO rounds on a routed block
# ============================================================================

# Usage: eco_rounds.sh FLOW_DIR ROUNDS THREADS
#
# Each round repairs the previous round's routed result, since rerouted nets
# can leave new slew or timing misses, and stops when the repair finds no
# miss. The route of a round runs in a session of its own, and when the
# router stops for a pin without an access point (DRT-1231) the pins are
# listed and the route runs again with their nets' wires taken off, five
# times at most.
set -eo pipefail

export FLOW_DIR=$1
rounds=$2
threads=$3
openroad_run() {
  openroad -no_init -no_splash -exit -threads "$threads" -log "$FLOW_DIR/logs/$1.log" "flow/tcl/$1.tcl"
}

mkdir -p "$FLOW_DIR/logs" "$FLOW_DIR/reports"
rm -f "$FLOW_DIR/5_3_eco_repaired.odb" "$FLOW_DIR/5_3_eco.odb"
for round in $(seq "$rounds"); do
  export ECO_SOURCE=5_3_eco
  [ "$round" -gt 1 ] || ECO_SOURCE=5_2_route
  rm -f "$FLOW_DIR/5_3_eco_repaired.odb" "$FLOW_DIR/reports/eco_free_pins.txt"
  openroad_run eco
  cp "$FLOW_DIR/logs/eco.log" "$FLOW_DIR/logs/eco_round_$round.log"
  [ -f "$FLOW_DIR/5_3_eco_repaired.odb" ] || break

  for attempt in 1 2 3 4 5; do
    if openroad_run eco_route; then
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
