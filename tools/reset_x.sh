#!/bin/bash
# Reset from X in Poppy

cd "$(dirname "$0")/.." || exit 2
work=${CHECKS_WORK:-/var/cache/cioa-build/checks_work}/reset_x
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# Release orders to run, and plusargs for every run. ctrl_only leaves the
# core domain without its reset and +early checks before the resets act,
# so both must fail. --netlist runs a placed netlist instead of the RTL.
orders=()
plusargs=()
netlist=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath "$2"); shift ;;
    +*) plusargs+=("$1") ;;
    *) orders+=("$1") ;;
  esac
  shift
done
if [ ${#orders[@]} -eq 0 ]; then
  orders=(core_first ctrl_first)
fi

# List the kit's own cell models, the design and the testbench
if [ -n "$netlist" ]; then
  echo "netlist $netlist"
  cp "$netlist" "$work/netlist.v" || exit 2
  {
    python3 checks/kit_models.py --tables "$work/models"
    ls rtl/macros/*.v
    echo "$work/netlist.v"
    echo checks/reset_x_tb.sv
  } > "$work/files.f"
else
  {
    ls "$kit"/asap7sc7p5t_*.v
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
    echo checks/reset_x_tb.sv
  } > "$work/files.f"
fi

# Run each order from X, four-state, without the cells' timing
failed=0
for order in "${orders[@]}"; do
  echo "=== reset order $order"
  start=$SECONDS
  poppy sim -f "$work/files.f" --top reset_x_tb --seed 1 -nospecify --threads 4 --build-threads 4 \
    +order="$order" "${plusargs[@]}" 2>&1 | tee "$work/$order.log"
  status=${PIPESTATUS[0]}
  echo "=== $order: exit $status after $((SECONDS - start)) s"
  if [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
  fi
done

echo "$((${#orders[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
