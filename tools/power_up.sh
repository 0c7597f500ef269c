#!/bin/bash
# Power-up from random flop states in Poppy

cd "$(dirname "$0")/.." || exit 2
root=$PWD
work=$(realpath -m build/power_up)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cases=tests/cases/power_up

# Seeds of the random start. The divider powers up stopped, with entry and
# stop at 1 and phase at 0 and no ctrl_clk edge in the whole core reset, from
# 24, 59, 64, 91, 127, 150 and 156, the seven such seeds from 1 to 200. The
# other seeds start it running, with one to three edges in the reset.
seeds=($(seq 1 23) 24 59 64 91 127 150 156)
run="+test=resets"
jobs=1
while [ $# -gt 0 ]; do
  case $1 in
    --jobs) jobs=$2; shift ;;
    --seeds) read -r -a seeds <<< "$2"; shift ;;
    --run) run=$2; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done

if ! command -v poppy > /dev/null; then
  echo "FAIL poppy is not on PATH"
  exit 1
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1

# Copy the sources into a folder and list the design, the testbench and the
# kit's cell models there. The cell models come last because their own
# timescale of 1ns/10ps would otherwise carry over to the testbench and round
# the core_clk period to 0.88 ns.
prepare() {
  local copy=$1
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/tb" "$root/model" "$root/design.json" "$copy" || return 1
  {
    python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
    ls "$kit"/asap7sc7p5t_*.v
  } > "$copy/files.f"
}

# Run one seed with the design's own flops in two states from a random
# start, and give its verdict in a file beside its log
run_seed() {
  local copy=$1 plusargs=$2 seed=$3
  local log=$copy/seed_$seed.log
  local start=$SECONDS
  (
    cd "$copy" &&
    poppy sim -f files.f --top cioa_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 \
      --two-state=random:"$seed" --two-state-module cioa $plusargs +max_errors=400 +period_ns="$period"
  ) > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep '^BENCH ' "$log" | tail -1)
  local error
  error=$(grep -m1 ' ERROR ' "$log")
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -z "$error" ]; then
    echo "pass" > "$copy/seed_$seed.verdict"
  else
    echo "fail exit $status, ${verdict:-no verdict}, ${error:-no ERROR line, see $log}" > "$copy/seed_$seed.verdict"
  fi
  echo "  seed $seed: $(cat "$copy/seed_$seed.verdict") ($((SECONDS - start)) s)"
}

# Run every seed on the sources of a folder, jobs at a time
run_seeds() {
  local copy=$1 plusargs=$2
  rm -f "$copy"/seed_*.verdict
  for seed in "${seeds[@]}"; do
    run_seed "$copy" "$plusargs" "$seed" &
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
  done
  wait
}

failed=0

# The RTL must pass from every seed
echo "=== RTL, $run, ${#seeds[@]} seeds: ${seeds[*]}"
start=$SECONDS
prepare "$work/rtl" || exit 1
run_seeds "$work/rtl" "$run"
passed=0
for seed in "${seeds[@]}"; do
  if [ "$(cat "$work/rtl/seed_$seed.verdict" 2> /dev/null)" = "pass" ]; then
    passed=$((passed + 1))
  fi
done
echo "=== RTL: $passed of ${#seeds[@]} seeds passed in $((SECONDS - start)) s"
if [ "$passed" -ne "${#seeds[@]}" ]; then
  failed=$((failed + 1))
fi

# Each bad design must fail from some seed with the error that its case expects
patches=("$cases"/*.patch)
if [ ! -f "${patches[0]}" ]; then
  echo "FAIL no cases in $cases"
  exit 1
fi
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  expect=$(sed -n 's/^expect: //p' "$patch")
  if [ -z "$expect" ]; then
    echo "FAIL $patch names no 'expect:' line"
    failed=$((failed + 1))
    continue
  fi
  echo "=== case $name: expecting '$expect'"
  start=$SECONDS
  prepare "$work/$name" || exit 1
  if ! patch -s -p1 -d "$work/$name" -i "$root/$patch"; then
    echo "=== case $name: NOT caught, the patch does not apply"
    failed=$((failed + 1))
    continue
  fi
  case_run=$(sed -n 's/^run: //p' "$patch")
  run_seeds "$work/$name" "${case_run:-$run}"
  caught=()
  for seed in "${seeds[@]}"; do
    if grep ' ERROR ' "$work/$name/seed_$seed.log" | grep -qF "$expect"; then
      caught+=("$seed")
    fi
  done
  if [ ${#caught[@]} -gt 0 ]; then
    echo "=== case $name: caught from seeds ${caught[*]} in $((SECONDS - start)) s"
  else
    echo "=== case $name: NOT caught from any seed"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "power-up passed on the RTL and caught every case"
else
  echo "power-up FAILED: $failed of $((1 + ${#patches[@]})) designs judged wrongly"
fi
[ "$failed" -eq 0 ]
