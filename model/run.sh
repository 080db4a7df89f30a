#!/usr/bin/env bash
# Model checking of the merge window messages and the replay filter pipeline

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../build/model}
threads=2
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur is not installed (apt-get install rumur)" >&2
  exit 1
fi
cc=${CC:-cc}
rumur --version | head -1

failures=0
summary=()

# Write a copy of a model with some constants changed, generate and compile its checker
build() {
  local name=$1 source=$2 deadlock=$3 count=$4
  shift 4
  cp "$here/$source" "$out/$name.m"
  for setting in "$@"; do
    local key=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $key: " "$out/$name.m"; then
      echo "model: $source has no constant $key" >&2
      return 1
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$out/$name.m"
  done
  rumur --quiet --threads "$count" --deadlock-detection "$deadlock" \
    --output "$out/$name.c" "$out/$name.m" || return 1
  "$cc" -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 1
}

# Run a checker: pass must find no error, a rejected rule must fail with its message.
# A deep counterexample is searched with all threads, so its trace can vary from run to run.
check() {
  local name=$1 expect=$2 source=$3 deadlock=$4
  shift 4
  echo "model: $name ($source $*)"

  # One thread keeps the search order, and so the counterexample, the same from run to run
  local count=1
  if [ "$expect" = pass ] || [ "${1:-}" = deep ]; then
    count=$threads
  fi
  if [ "${1:-}" = deep ]; then
    shift
  fi
  if ! build "$name" "$source" "$deadlock" "$count" "$@"; then
    echo "model: $name FAILED to build"
    failures=$((failures + 1))
    summary+=("$name|build failed||")
    return
  fi
  local start=$SECONDS
  "$out/$name" >"$out/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tail -1 | tr -d ' \t' | sed 's/states//')
  local found
  found=$(grep -m1 -A2 'error trace for the error' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//; s/^.*: //')
  local result
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      result=pass
    else
      result="FAIL: ${found:-exit $status}"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && printf '%s\n' "$found" | grep -q -- "$expect"; then
      result="counterexample as expected: $found"
    else
      result="FAIL: expected '$expect', got '${found:-exit $status}'"
      failures=$((failures + 1))
    fi
  fi
  echo "model: $name $result, ${states:-?} states, ${seconds} s"
  summary+=("$name|$result|${states:-?}|$seconds")
}

order='out of timestamp order'
verdict='replay verdict differs'

# Merge window and partition messages
check messages pass messages.m stuck
check messages_deep pass messages.m stuck PACKETS=4 LONGS=0 ERRORS=0 DEEP=true
check dr03_marker_copy 'dropped as a copy without a good original' messages.m stuck VARIANT=1 ERRORS=0
check dr05_order_in_progress "$order" messages.m stuck VARIANT=3
check dr05_no_reserved_slot 'deadlock' messages.m stuck deep VARIANT=4 PACKETS=4 LONGS=0
check dr05_age_by_arrival "$order" messages.m stuck VARIANT=5
check order_by_stream "$order" messages.m stuck VARIANT=7
check crc_error_as_copy 'dropped as a copy without a good original' messages.m stuck VARIANT=8
check order_at_word_0 "$order" messages.m stuck VARIANT=9
check landing_not_counted "$order" messages.m stuck VARIANT=10
check long_overflow_released 'read-back of released space' messages.m stuck VARIANT=11
check stopped_link_no_timeout 'deadlock' messages.m stuck deep TIMEOUT_ON=false

# Replay filter pipeline
check filter pass filter.m off PACKETS=6
check filter_wide pass filter.m off ADDRS=3 CRCS=3 PACKETS=4
check pending_not_forwarded "$verdict" filter.m off VARIANT=1
check request_after_read "$verdict" filter.m off VARIANT=2
check overflow_written "$verdict" filter.m off VARIANT=3
check request_at_read "$verdict" filter.m off VARIANT=4
check late_queue_push "$verdict" filter.m off PUSH_MAX=6

echo
printf '%-26s %-12s %8s  %s\n' run states seconds result
for line in "${summary[@]}"; do
  IFS='|' read -r name result states seconds <<<"$line"
  printf '%-26s %-12s %8s  %s\n' "$name" "$states" "$seconds" "$result"
done

if [ $failures -ne 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: all runs as expected"
