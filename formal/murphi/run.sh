#!/usr/bin/env bash
# Usage: run.sh [model.m ...]   (default: every model here and three more redirector sizes)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/murphi}
limit=${MURPHI_TIME_LIMIT:-300}
threads=${MURPHI_THREADS:-4}
set_bytes=${MURPHI_SET_BYTES:-4294967296}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "run.sh: rumur not found (apt-get install rumur)" >&2; exit 1; }
command -v cc >/dev/null || { echo "run.sh: no C compiler" >&2; exit 1; }

failed=0

check() {
  local model=$1
  local name
  name=$(basename "$model" .m)
  local log=$out/$name.log

  if ! rumur --threads "$threads" --deadlock-detection stuttering --colour off \
      --set-capacity "$set_bytes" --pack-state off \
      --output "$out/$name.c" "$model"; then
    echo "FAIL $name: rumur could not generate the verifier"
    failed=1
    return
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL $name: verifier did not compile"
    failed=1
    return
  fi

  local start status=0 seconds states
  start=$(date +%s)
  timeout "$limit" "$out/$name" >"$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: time-out after ${limit} s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL $name: exit $status, see $log"
    grep -m 2 -E 'failed|violated|read of undefined|deadlock' "$log" || true
    failed=1
  elif [ -z "$states" ]; then
    echo "FAIL $name: no state count in $log"
    failed=1
  else
    echo "PASS $name: $states, ${seconds} s"
  fi
}

if [ $# -gt 0 ]; then
  for model in "$@"; do check "$model"; done
  exit $failed
fi

for model in "$here"/*.m; do check "$model"; done

# Redirector sizes beyond the default: three tags and window depth 3 without refresh
# (the back-to-back drain rewind needs three window entries), then queue depth 1, the
# smallest size at which a rewind meets a full bank queue.
sed -e 's/^  TAGS: 2;/  TAGS: 3;/' -e 's/^  WINDOW_DEPTH: 2;/  WINDOW_DEPTH: 3;/' \
    -e 's/^  REFRESH_ENABLE: true;/  REFRESH_ENABLE: false;/' \
    "$here/redirector_pipeline.m" >"$out/redirector_pipeline_tags3.m"
sed 's/^  QUEUE_DEPTH: 2;/  QUEUE_DEPTH: 1;/' "$out/redirector_pipeline_tags3.m" >"$out/redirector_pipeline_queue1.m"
if [ "$(grep -cE '^  (TAGS: 3|WINDOW_DEPTH: 3|REFRESH_ENABLE: false|QUEUE_DEPTH: 1);' "$out/redirector_pipeline_queue1.m")" -ne 4 ]; then
  echo "FAIL redirector sizes: constants not found in redirector_pipeline.m"
  exit 1
fi
check "$out/redirector_pipeline_tags3.m"
check "$out/redirector_pipeline_queue1.m"

# Queue depth 1 with refresh on, the smallest size at which a request to the bank in its
# refresh lead meets a full queue and stalls.
sed 's/^  QUEUE_DEPTH: 2;/  QUEUE_DEPTH: 1;/' "$here/redirector_pipeline.m" >"$out/redirector_pipeline_lead_queue1.m"
if ! grep -q '^  QUEUE_DEPTH: 1;' "$out/redirector_pipeline_lead_queue1.m"; then
  echo "FAIL redirector lead size: QUEUE_DEPTH not found in redirector_pipeline.m"
  exit 1
fi
check "$out/redirector_pipeline_lead_queue1.m"

exit $failed
