#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# --bad leaves one input unknown after reset in each bench, and both must then fail
bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
fi

# the simulator's command comes from the make include in tools/
sim=${SIM_RUN:?run this through make xcheck}
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
defines=""
if [ $bad -eq 1 ]; then
  defines="-D XCHECK_BAD"
fi

status=0

check() {
  local top=$1
  shift
  local log
  log=$(mktemp)
  $sim "$@" $defines --top "$top" --seed 1 > "$log" 2>&1
  local rc=$?
  grep "XCHECK" "$log"
  if [ $bad -eq 0 ] && [ $rc -ne 0 ]; then
    echo "$top: failed (exit $rc), log $log"
    status=1
  elif [ $bad -eq 1 ] && [ $rc -eq 0 ]; then
    echo "$top: passed with an unknown input, so the check is blind"
    status=1
  elif [ $bad -eq 1 ] && ! grep -q "XCHECK FAIL ${top%_xcheck}: [0-9]* cycles with an unknown control output" "$log"; then
    # a failing run counts only when the unknown input was seen at an output
    echo "$top: failed (exit $rc) without an unknown control output, log $log"
    status=1
  else
    rm -f "$log"
  fi
}

check lea_tile_xcheck -f rtl/tile/files.f "$cells" tests/xcheck/lea_tile_xcheck.sv
# the derivative names its own program SRAM model
check lea_cluster_xcheck -f "${CLUSTER_FILELIST:-rtl/cluster/files.f}" "$cells" tb/common/lea_tb_pkg.sv ${PROGRAM_SRAM_MODEL:-tb/common/fakeram_256x128.sv} \
  tb/common/fakeram7_256x32.sv tests/xcheck/lea_cluster_xcheck.sv

exit $status
