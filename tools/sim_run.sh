#!/bin/bash
# usage: tools/sim_run.sh LOG TOP "FILES" [plusargs...]
# one bench run on RTL, the kit's clock gate model beside it. the exit status is
# the simulator's; the caller reads the bench's verdict in LOG. SIM_THREADS caps
# the threads of the build and the run (2 unless set).
set -euo pipefail
log=$1
top=$2
files=$3
shift 3
threads=${SIM_THREADS:-2}
gate_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$gate_model" || { echo "$gate_model is missing" | tee "$log"; exit 1; }
exec poppy sim -nospecify -v "$gate_model" $files --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" \
  "$@" > "$log" 2>&1
