#!/bin/sh
# ============================================================================
# run_models.sh : model-check the protocol and pipeline models
# ============================================================================
#
# With --planted, every planted fault must make its model fail instead.

set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$(mktemp -d /tmp/rohc_model.XXXXXX)}
limit=300
threads=4
planted=0
if [ "${1:-}" = "--planted" ]; then
  planted=1
fi
mkdir -p "$work"

# check NAME SOURCE DIRECTION PLANTED [LATENCY]: 0 when the verifier finds
# no error. The compressor runs with one context and one feedback word, the
# decompressor with two contexts, or the state space outgrows the time limit.
check() {
  name=$1
  contexts=2
  feedbacks=2
  if [ "$3" = 0 ]; then
    contexts=1
    feedbacks=1
  fi
  deadlock=off
  case $name in
    messages*) deadlock=stuttering ;;
  esac
  sed -e "s/^  DIRECTION : [0-9]*;/  DIRECTION : $3;/" \
      -e "s/^  PLANTED\( *\): [0-9]*;/  PLANTED\1: $4;/" \
      -e "s/^  LATENCY   : [0-9]*;/  LATENCY   : ${5:-12};/" \
      -e "s/^  CONTEXTS  : [0-9]*;/  CONTEXTS  : $contexts;/" \
      -e "s/^  FEEDBACKS : [0-9]*;/  FEEDBACKS : $feedbacks;/" \
      "$2" > "$work/$name.m"

  rumur --threads $threads --deadlock-detection $deadlock \
        --output "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1 || return 2
  gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || return 2

  timeout $limit "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "$name: over $limit s"
    return 2
  fi
  grep -E "states, .* rules fired" "$work/$name.log" | sed "s/^[[:space:]]*/$name: /"
  if grep -q "No error found" "$work/$name.log"; then
    return 0
  fi
  grep -m1 -E "failed|violated|Error" "$work/$name.log" | sed "s/^[[:space:]]*/$name: /"
  return 1
}

failed=0

# Design
if [ $planted -eq 0 ]; then
  check messages        "$here/rohc_messages.m" 0 0 || failed=1
  check pipeline_cmp    "$here/rohc_pipeline.m" 0 0 || failed=1
  check pipeline_dcp    "$here/rohc_pipeline.m" 1 0 || failed=1
  if [ $failed -ne 0 ]; then
    echo "MODELS FAIL (logs in $work)"
    exit 1
  fi
  echo "MODELS PASS"
  exit 0
fi

# Planted faults, each of which must be found
for fault in 1 2 3 4; do
  check messages_p$fault "$here/rohc_messages.m" 0 $fault
  [ $? -eq 1 ] || { echo "messages_p$fault: fault not found"; failed=1; }
done
for fault in 1 2 3 4 5 6 7 11 12; do
  check pipeline_cmp_p$fault "$here/rohc_pipeline.m" 0 $fault
  [ $? -eq 1 ] || { echo "pipeline_cmp_p$fault: fault not found"; failed=1; }
done
# the decompressor's planted runs allow 19 cycles, at which the design passes, so
# that each shows its own fault and not the latency miss of the design
for fault in 1 2 6 7 8 9 10 13 14; do
  check pipeline_dcp_p$fault "$here/rohc_pipeline.m" 1 $fault 19
  [ $? -eq 1 ] || { echo "pipeline_dcp_p$fault: fault not found"; failed=1; }
done
if [ $failed -ne 0 ]; then
  echo "PLANTED FAULTS MISSED (logs in $work)"
  exit 1
fi
echo "PLANTED FAULTS FOUND"
