#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
limit=300
passed=0
failed=0
mkdir -p "$build"

# MODEL RUN
# usage: check NAME MODEL EXPECTED [CONSTANT=VALUE ...]
check() {
  name=$1
  model=$2
  expected=$3
  shift 3

  cp "$root/model/$model.m" "$build/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $constant:\) [^;]*;/\1 $value;/" "$build/$name.m"
    grep -q "^  $constant: $value;" "$build/$name.m" || { echo "FAIL $name: no constant $constant"; failed=$((failed + 1)); return; }
  done

  if ! rumur --deadlock-detection stuck --threads 4 --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: does not build, see $build/$name.rumur.log"
    failed=$((failed + 1))
    return
  fi

  start=$(date +%s)
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "FAIL $name: ran past $limit s"
    failed=$((failed + 1))
  elif [ -z "$expected" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
      echo "PASS $name: no error, $states states, $seconds s"
      passed=$((passed + 1))
    else
      reason=$(sed -n '/error trace for the error/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//')
      [ -n "$reason" ] || reason=$(grep -m1 "not hit" "$build/$name.log" | sed 's/^[[:space:]]*//')
      echo "FAIL $name: $reason"
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -qE "$expected" "$build/$name.log"; then
    echo "PASS $name: fails as expected ($expected), $seconds s"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected the error \"$expected\""
    failed=$((failed + 1))
  fi
}

# MODELS AS SPECIFIED
check message message ""
check pipeline pipeline ""

# TOP HOLD OFF
check message_no_update_hold message "" NEW_WAITS_FOR_REPLAYS=0

# REJECTED RULES, MESSAGE MODEL
# Each run below brings back one rule that was rejected, and passes only when
# the checker fails on it with the expected message.
check message_flush_snapshot message "host memory differs|ahead of a write-back|barrier found a busy line" FLUSH_WAITS_FOR_ALL_WRITES=false
check message_barrier_keeps_lines message "line written back under another register set" BARRIER_FREES_LINES=false
check message_new_overtakes_parked message "update record out of order" PARK_BEHIND_PARKED=false
check message_second_write_back message "write response for an entry with no write pending" SECOND_WRITE_WAITS=false
check message_free_with_write_pending message "write-back of a line that is not resident" FREE_NEEDS_NO_PENDING_WRITE=false
check message_no_entry_reservation message "miss at S1 with no free entry" RESERVE_ENTRY_AT_LAUNCH=false
check message_fill_request_stalls message "deadlock" FILL_REQUEST_QUEUED=false IN_DEPTH=1
check message_delivered_cleared_at_read message "replay for an entry that is neither resident nor failed" DELIVERED_CLEARED_BY=0
check message_delivered_cleared_at_park message "deadlock" DELIVERED_CLEARED_BY=1
check message_failed_takes_new_updates message "after its failed entry closed" FAILED_ENTRY_LOOKUP=0
check message_failed_closed_while_parked message "update record out of order" FAILED_ENTRY_LOOKUP=1

# REJECTED RULES, PIPELINE MODEL
check pipeline_no_c4_to_c1 pipeline "reader did not see its predecessor's result" FORWARD_C4_TO_C1=false
check pipeline_no_w_to_s3 pipeline "reader did not see its predecessor's result" FORWARD_W_TO_S3=false
check pipeline_no_w_to_s2 pipeline "operand taken from a read during write" FORWARD_W_TO_S2=false
check pipeline_write_back_at_s3 pipeline "reader did not see its predecessor's result" WRITEBACK_LEAVES_AT_W=false
check pipeline_match_row_only pipeline "reader did not see its predecessor's result" FORWARD_MATCHES_ENTRY=false
check pipeline_free_misses_admission pipeline "free entries have nothing in the pipeline" FREE_SEES_S1_ADMISSION=false

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
