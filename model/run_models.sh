#!/usr/bin/env bash
set -uo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$model_dir/../build/models}
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

failures=0

fail() {
  echo "FAIL $1: $2"
  failures=$((failures + 1))
}

# run NAME MODEL THREADS EXPECT [CONSTANT VALUE]
# EXPECT is "pass", or text that the verifier must print when it stops on an error.
run() {
  local name=$1 model=$2 threads=$3 expect=$4 constant=${5:-} value=${6:-}
  local source=$out/$name.m
  local log=$out/$name.log

  cp "$model_dir/$model" "$source"
  if [ -n "$constant" ]; then
    sed -i "s/^\(  $constant: \).*;/\1$value;/" "$source"
    if ! grep -q "^  $constant: $value;" "$source"; then
      fail "$name" "constant $constant not found in $model"
      return
    fi
  fi

  if ! rumur --threads "$threads" --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    fail "$name" "rumur failed, see $out/$name.rumur.log"
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    fail "$name" "cc failed, see $out/$name.cc.log"
    return
  fi

  local start=$SECONDS status=0
  timeout 300 "$out/$name" > "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -A2 "State Space Explored" "$log" | grep -o "[0-9]* states" | head -1)

  if [ "$status" -eq 124 ]; then
    fail "$name" "no result within 300 s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $name: ${states:-? states} in ${seconds} s"
    else
      fail "$name" "error found (exit $status), trace in $log"
    fi
  elif [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
    echo "PASS $name: counterexample as expected, ${states:-? states} in ${seconds} s, trace in $log"
  else
    fail "$name" "expected a counterexample with '$expect' (exit $status), see $log"
  fi
}

# DESIGN
run messages ack_messages.m 2 pass
run pipeline ack_pipeline.m 2 pass
run pipeline_step ack_pipeline.m 2 pass PACKET_STEP 1

# HAZARDS OF THE EARLIER DESIGN
# Each must stop on its counterexample. One thread keeps the breadth-first trace the shortest.
run messages_arm_first ack_messages.m 1 \
  'invariant "a pending row has an armed entry, a check or a notice" failed' ARM_FIRST true
run messages_init_ahead ack_messages.m 1 \
  'frame acknowledges a packet that did not arrive' INIT_AHEAD true
run pipeline_array_difference ack_pipeline.m 1 'differs from the ops applied one at a time' FORWARDING 0
run pipeline_no_hold ack_pipeline.m 1 'differs from the ops applied one at a time' FORWARDING 1
run pipeline_one_hold ack_pipeline.m 1 'differs from the ops applied one at a time' FORWARDING 2

# SLIPS OF ARM_NOW
run messages_now_unreserved ack_messages.m 1 'due notice without reserved room' NOW_UNRESERVED true
run messages_now_notifies ack_messages.m 1 \
  'invariant "a row owed a notice has an unnotified entry, an arm or a check" failed' NOW_NOTIFIES true
run pipeline_now_from_copy ack_pipeline.m 1 'event differs from the ops applied one at a time' \
  NOW_FROM_COPY true

if [ "$failures" -ne 0 ]; then
  echo "MODELS FAIL: $failures run(s)"
  exit 1
fi
echo "MODELS PASS"
