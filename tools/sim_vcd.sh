#!/bin/bash
# usage: tools/sim_vcd.sh OUT.vcd TOP "FILES" [plusargs...]
# one bench run on RTL with a dump of the whole design, the kit's clock gate
# model beside it
set -euo pipefail
out=$1
top=$2
files=$3
shift 3
gate_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
poppy sim -nospecify -v "$gate_model" $files --top "$top" --seed 1 -vcd "$out.new" "$@" > "$out.log" 2>&1 || {
  tail -20 "$out.log"
  echo "the run for $out failed"
  exit 1
}
tail -1 "$out.log" | grep -q "BENCH PASS" || { tail -5 "$out.log"; echo "the run for $out did not pass"; exit 1; }
mv "$out.new" "$out"
