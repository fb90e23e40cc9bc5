#!/usr/bin/env bash
# Chunk protocol model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD_DIR:-$root/build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

# Check the tools first
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool is not installed" >&2
    exit 2
  fi
done
mkdir -p "$work" || { echo "FAIL: cannot create $work" >&2; exit 2; }

# Build and run one model, then print PASS or FAIL with the verifier's verdict
check() {
  local name=$1 source=$2 expect=$3
  local log=$work/$name.log

  echo "== $name: generating the verifier"
  if ! rumur --deadlock-detection stuck --threads "$threads" \
       --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    cat "$work/$name.rumur.log" >&2
    echo "FAIL: $name does not translate"
    return 1
  fi

  echo "== $name: compiling"
  if ! cc -std=gnu11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
       > "$work/$name.cc.log" 2>&1; then
    cat "$work/$name.cc.log" >&2
    echo "FAIL: $name does not compile"
    return 1
  fi

  echo "== $name: exploring (limit ${limit} s, $threads threads)"
  local start=$SECONDS
  timeout "$limit" "$work/$name" > "$log" 2>&1
  local status=$?
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  local verdict
  verdict=$(awk '/error trace for the error/ { found = 1; next }
                 found && NF { sub(/^[ \t]+/, ""); print; exit }' "$log")

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past ${limit} s without a verdict"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS: $name, $states in $((SECONDS - start)) s"
      return 0
    fi
    echo "FAIL: $name: ${verdict:-verifier exit $status}, trace in $log"
    return 1
  fi
  if [ "$status" -ne 0 ] && [ -n "$verdict" ]; then
    echo "PASS: $name fails as it must: $verdict"
    return 0
  fi
  echo "FAIL: $name should find an error but reports: ${verdict:-exit $status}"
  return 1
}

# Apply one edit to a copy of a model and check that it fails
mutant() {
  local name=$1 source=$2 from=$3 to=$4
  local copy=$work/$name.m
  if ! command -v python3 >/dev/null 2>&1; then
    echo "FAIL: python3 is not installed"
    return 1
  fi
  if ! grep -qF -- "$from" "$source"; then
    echo "FAIL: $name: the text to change is no longer in $(basename "$source")"
    return 1
  fi
  python3 - "$source" "$copy" "$from" "$to" <<'EOF'
import sys
source, copy, old, new = sys.argv[1:]
text = open(source).read()
open(copy, "w").write(text.replace(old, new, 1))
EOF
  check "$name" "$copy" fail
}

failures=0
messages=$here/chunk_messages.m
pipeline=$here/chunk_pipeline.m

# Run the two models
if [ "${1:-}" != --mutants-only ]; then
  check messages "$messages" pass || failures=$((failures + 1))
  check pipeline "$pipeline" pass || failures=$((failures + 1))
fi

# Check that each hazard is still caught once its fix is taken out
if [ "${1:-}" = --mutants ] || [ "${1:-}" = --mutants-only ]; then
  mutant commit_before_write "$messages" \
    'writer[s] = W_OPEN & written[s] & !asking[s] & !writes_in_flight(s)' \
    'writer[s] = W_OPEN & written[s] & !asking[s]' || failures=$((failures + 1))

  mutant drop_without_acknowledge "$messages" \
    $'    send(request[s], make(DROP));\n    writer[s] := W_DROPPING;' \
    $'    send(request[s], make(DROP));\n    writer[s] := W_IDLE;' || failures=$((failures + 1))

  mutant disable_before_releases "$messages" \
    '    & !(exists i: slot_t do i < release.fill & owner[release.slot[i].chunk] = s end)' \
    '' || failures=$((failures + 1))

  mutant grant_released_chunk "$pipeline" \
    $'    if held_before[chosen] < quota[chosen] & free_before > 0 then\n      fresh := lowest_free();' \
    $'    if held_before[chosen] < quota[chosen] & (free_before > 0 | released) then\n      if free_before > 0 then fresh := lowest_free(); else fresh := release; end;' \
    || failures=$((failures + 1))

  mutant drop_before_write "$messages" \
    'writer[s] = W_DISCARD & !writes_in_flight(s) & !is_full(request[s])' \
    'writer[s] = W_DISCARD & !is_full(request[s])' || failures=$((failures + 1))

  mutant disable_before_reads "$pipeline" \
    '& !(payload_open & payload_stream = k) & !stream_in_pipeline(k) then' \
    '& !(payload_open & payload_stream = k) then' || failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "model checks: $failures FAILED"
  exit 1
fi
echo "model checks: all passed"
