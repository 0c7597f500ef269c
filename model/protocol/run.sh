#!/bin/bash
# Model checks of the link protocol and the hazard pipeline
#
# Usage: run.sh [VARIANT...]   (all variants when none is named)
# MODEL_BUILD sets the scratch folder, MODEL_TIME_LIMIT the limit of one
# verifier run in seconds.

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-/var/cache/cioa-build/model}
limit=${MODEL_TIME_LIMIT:-300}

# name, model, expected result, switches
variants=(
  "message                 message  pass"
  "message-literal-snoop   message  fail  SNOOP_RULE=0"
  "message-flit-start      message  fail  SNOOP_SLOT_ORDER=0"
  "message-no-rule-11      message  fail  WAITER_ORDER=0"
  "message-no-rule-7       message  fail  HOME_WRBACK_IN_SNOOP=0"
  "pipeline                pipeline pass"
  "pipeline-wake-after     pipeline pass  SAME_CYCLE_RELEASE=0 WAKE_AFTER_CLEAR=1"
  "pipeline-cycle-1-only   pipeline fail  SAME_CYCLE_RELEASE=0"
  "pipeline-no-owned       pipeline fail  BYPASS_OWNED=0"
  "pipeline-no-release     pipeline fail  BYPASS_RELEASE=0"
  "pipeline-no-alloc       pipeline fail  BYPASS_ALLOC=0"
  "pipeline-no-rule-11     pipeline fail  WAITER_ORDER=0"
  "handshake               handshake pass"
  "handshake-keep-ack      handshake fail  KEEP_ACK=1"
  "handshake-old-rule      handshake fail  ECHO_RULE=0 KEEP_ACK=1 STAY_CHECK=0"
)

# check the tools, install nothing
for tool in rumur cc python3 timeout nproc; do
  if ! command -v "$tool" >/dev/null; then
    echo "run.sh: $tool not found (rumur is the Debian package rumur)" >&2
    exit 2
  fi
done
mkdir -p "$build"

selected=("$@")
unexpected=0
summary=()

for row in "${variants[@]}"; do
  read -r name model expect switches <<<"$row"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi

  # write the variant's copy of the model with its switches set
  source_file="$here/$model.m"
  variant_file="$build/$name.m"
  cp "$source_file" "$variant_file"
  for switch in $switches; do
    key=${switch%%=*}
    value=${switch#*=}
    if ! grep -q "^  $key: [0-9]*;" "$variant_file"; then
      echo "run.sh: $model.m has no switch $key" >&2
      exit 2
    fi
    sed -i "s/^  $key: [0-9]*;/  $key: $value;/" "$variant_file"
  done

  # the message model ends every run in its idle state and a running link
  # of the handshake model can always send, so any state without a
  # successor is a deadlock; the pipeline model idles with its clock, so a
  # state that only repeats itself is one
  if [ "$model" = message ]; then
    deadlock=stuck
    capacity=4294967296
  elif [ "$model" = handshake ]; then
    deadlock=stuck
    capacity=2147483648
  else
    deadlock=stuttering
    capacity=2147483648
  fi

  echo "== $name: generating the verifier (${switches:-specified rules})"
  # one verifier thread for each core that this job may use
  if ! rumur --quiet --deadlock-detection "$deadlock" --set-capacity "$capacity" \
       --threads "$(nproc)" --pack-state off --output "$build/$name.c" "$variant_file"; then
    echo "run.sh: rumur failed on $name" >&2
    exit 2
  fi

  echo "== $name: compiling"
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "run.sh: cc failed on $name" >&2
    exit 2
  fi

  echo "== $name: checking, limit ${limit} s"
  start=$(date +%s)
  timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | cut -d' ' -f1)

  if [ $status -eq 124 ]; then
    result=timeout
  elif grep -q "No error found" "$build/$name.log"; then
    result=pass
  elif grep -q "error(s) found" "$build/$name.log"; then
    result=fail
  else
    result=broken
  fi

  if [ "$result" = "$expect" ]; then
    verdict=ok
  else
    verdict=UNEXPECTED
    unexpected=$((unexpected + 1))
  fi

  # summarize the counterexample of a failing variant
  if [ "$result" = fail ]; then
    python3 "$here/trace.py" "$build/$name.log" >"$build/$name.trace"
    sed 's/^/   /' "$build/$name.trace"
  fi

  line=$(printf '%-24s %-8s expected %-4s  %10s states  %4d s  %s' \
         "$name" "$result" "$expect" "${states:-?}" "$seconds" "$verdict")
  echo "$line"
  summary+=("$line")
done

echo
echo "== results (logs in $build)"
for line in "${summary[@]}"; do
  echo "$line"
done

total=${#summary[@]}
echo "$((total - unexpected)) passed, $unexpected failed"
[ $unexpected -eq 0 ]
