#!/bin/bash
# usage: tools/sim_netlist.sh WORK_DIR TOP "FILES" [plusargs...]
set -euo pipefail
work=$1
top=$2
files=$3
shift 3
mkdir -p "$work/cells"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for model in "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v; do
  base=$(basename "$model")
  cp "$model" "$work/cells/$base"
  if [ "$base" = empty.v ]; then
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/cells/empty_lvt.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$work/cells/empty_slvt.v"
  else
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/cells/${base/RVT/LVT}"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$work/cells/${base/RVT/SLVT}"
  fi
done
{
  for model in "$work"/cells/*.v; do
    echo "-v $model"
  done
  for file in $files; do
    echo "$file"
  done
} > "$work/files.f"
poppy sim -nospecify -f "$work/files.f" --top "$top" --seed 1 "$@" > "$work/sim.log" 2>&1 || {
  tail -20 "$work/sim.log"
  exit 1
}
grep -E "PASS|FAIL" "$work/sim.log" | tail -3
