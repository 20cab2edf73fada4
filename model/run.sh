#!/usr/bin/env bash
# ============================================================================
# run.sh    Build and check the Murphi models with rumur
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
build=${MODEL_BUILD:-$root/build/model}
threads=2
limit=300

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# A case other than pass puts one rule back to a rejected form and must fail
# with the message given.

cases=(
  "messages|c2c_messages||pass"
  "pipeline|c2c_alloc_pipeline||pass"
  "pipeline_snapshot|c2c_alloc_pipeline|SEARCH_RULE=2 FREE_LAG=0|pass"
  "eco_reserve|c2c_messages|ENTRIES=3 RESERVE=2|pass"
  "cx_ack_placed|c2c_messages|ACK_FROM_REMOTE=0|line owned by a local and a remote requester at once"
  "cx_copyback_stale|c2c_messages|COPYBACK_AFTER_DBID=0|line handed out with stale data"
  "cx_copyback_overwrite|c2c_messages|COPYBACK_AFTER_DBID=0 CHECK_HANDOUT=0|stale write-back overwrote newer data"
  "cx_resend_retry|c2c_messages|RESEND_STORE=0|RetryAck for a request sent with AllowRetry 0"
  "cx_rsd_restored|c2c_messages|ACK_FROM_REMOTE=0 RSD_PLACED=0|CompAck sent before the completion is on the link"
  "cx_rsd_snoop|c2c_messages|ACK_FROM_REMOTE=0 RSD_PLACED=0 CHECK_ACK=0|snoop overtook the completion of its line"
  "cx_grant_claim|c2c_messages|CREDIT_RULE=0|P-credit request never waits at the head of link_rx"
  "cx_grant_deadlock|c2c_messages|CREDIT_RULE=0 CHECK_CLAIM=0|deadlock"
  "cx_data_late|c2c_messages|DATA_FIRST=0 CHECK_CLAIM=0|deadlock"
  "cx_dbid_order|c2c_messages|DBID_FIRST=0|DBIDResp that the requester does not expect"
  "cx_snoop_line|c2c_messages|SNOOP_LINES=0 CHECK_CLAIM=0|deadlock"
  "cx_reserve_f_only|c2c_messages|ENTRIES=3 RESERVE=2 RESERVE_RULE=0|class 1 entries and P-credits exceed the reserve limit"
  "cx_search|c2c_alloc_pipeline|SEARCH_RULE=0|allocation stalled although the search had an entry two cycles ago"
  "broken_free|c2c_messages|BROKEN_FREE=1 CHECK_ACK=0|mesh response for an unallocated entry"
  "broken_merge|c2c_alloc_pipeline|BROKEN_MERGE=1|a finished entry is freed in the cycle its last part arrives"
)

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (rumur comes from the apt package rumur)" >&2
    exit 2
  fi
done

# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------

# Prints one result line and returns 0 when the case behaved as expected.
run_case() {
  local name=$1 model=$2 overrides=$3 expect=$4
  local dir=$build/$name
  local source=$dir/$model.m
  local log=$dir/result.txt

  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$here/$model.m" "$source"

  # each override must change exactly one constant line
  local pair key value
  for pair in $overrides; do
    key=${pair%%=*}
    value=${pair#*=}
    if [ "$(grep -cE "^  $key +: *[0-9]+;" "$source")" != 1 ]; then
      echo "FAIL $name: constant $key not found once in $model.m"
      return 1
    fi
    sed -i -E "s/^(  $key +: *)[0-9]+;/\1$value;/" "$source"
  done

  # a counterexample runs on one thread, so that its trace is the same
  # shortest one on every run
  local count=$threads
  [ "$expect" = pass ] || count=1

  if ! rumur --threads "$count" --deadlock-detection stuck --colour off \
       --output "$dir/verifier.c" "$source" > "$dir/rumur.txt" 2>&1; then
    echo "FAIL $name: rumur could not translate the model (see $dir/rumur.txt)"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$dir/verifier" "$dir/verifier.c" -lpthread \
       > "$dir/cc.txt" 2>&1; then
    echo "FAIL $name: the verifier did not compile (see $dir/cc.txt)"
    return 1
  fi

  local status=0 start end
  start=$(date +%s)
  timeout "$limit" "$dir/verifier" > "$log" 2>&1 || status=$?
  end=$(date +%s)

  local explored
  explored=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)
  if [ "$status" = 124 ]; then
    echo "FAIL $name: ran past $limit s, cut the model down"
    return 1
  fi
  if [ "$status" -gt 128 ]; then
    echo "FAIL $name: the verifier crashed with status $status"
    return 1
  fi
  if [ -z "$explored" ]; then
    echo "FAIL $name: no state count in $log"
    return 1
  fi

  if [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q 'No error found\.' "$log"; then
      echo "PASS $name: no error, $explored in $((end - start)) s"
      return 0
    fi
    local reason
    reason=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason=$(grep -m1 'not hit' "$log" | sed 's/^[[:space:]]*//')
    echo "FAIL $name: ${reason:-no verdict}, $explored (see $log)"
    return 1
  fi

  if [ "$status" != 0 ] && grep -q 'error(s) found' "$log" &&
     grep -A2 'error trace for the error' "$log" | grep -qF "$expect"; then
    echo "PASS $name: fails as expected ($expect), $explored in $((end - start)) s"
    return 0
  fi
  echo "FAIL $name: expected \"$expect\", got status $status (see $log)"
  return 1
}

# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------

selected=()
[ $# -gt 0 ] || set -- all
for word in "$@"; do
  matched=0
  for line in "${cases[@]}"; do
    IFS='|' read -r name model overrides expect <<< "$line"
    case $word in
      all)             take=1 ;;
      check)           [ "$expect" = pass ] && take=1 || take=0 ;;
      counterexamples) [ "$expect" != pass ] && take=1 || take=0 ;;
      *)               [ "$word" = "$name" ] && take=1 || take=0 ;;
    esac
    if [ "$take" = 1 ]; then
      selected+=("$line")
      matched=1
    fi
  done
  if [ "$matched" = 0 ]; then
    echo "usage: model/run.sh [all | check | counterexamples | CASE ...]" >&2
    echo "run.sh: no case named $word" >&2
    exit 2
  fi
done

passed=0
failed=0
for line in "${selected[@]}"; do
  IFS='|' read -r name model overrides expect <<< "$line"
  if run_case "$name" "$model" "$overrides" "$expect"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ "$failed" = 0 ]
