#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# --bad takes the old synchronizer, whose stages the pin clears at once
variant=current
sync=rtl/common/lea_reset_sync.sv
if [ "${1:-}" = "--bad" ]; then
  variant=async_clear
  sync=tests/cases/lea_reset_sync_async_clear.sv
fi

# the simulator's command comes from the make include in tools/
sim=${SIM_RUN:?run this through make reset-skew}
seeds=${RESET_SKEW_SEEDS:-$(seq 1 32)}
out=build/reset_skew/$variant
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "RESET SKEW FAIL $variant: $1"
  exit 1
}

# generic cells, with each flip-flop an instance of the bench's skewed model
# named after the bit that it drives
files="rtl/tile/lea_tile_pkg.sv rtl/common/lea_sync.sv $sync rtl/cluster/lea_ahb_slave.sv rtl/cluster/lea_ahb_bridge.sv
  rtl/tile/lea_tile_export.sv rtl/cluster/lea_vs_access.sv tests/reset_skew/lea_reset_skew_responder.sv
  tests/reset_skew/lea_reset_skew_dut.sv"
for file in $files; do
  test -f "$file" || fail "$file is missing"
done
command -v yosys > /dev/null || fail "yosys is not installed"
TMPDIR=/tmp timeout 300 yosys -q -l "$out/synth.log" -p "
  read_slang $(echo $files) --top lea_reset_skew_dut
  synth -flatten -nofsm -top lea_reset_skew_dut
  dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01
  opt_clean
  rename -wire t:\$_DFF_P_ t:\$_DFF_PN0_
  chtype -map \$_DFF_P_ lea_skew_flop -map \$_DFF_PN0_ lea_skew_flop_clear
  write_verilog -noattr $out/netlist.raw.v" > /dev/null 2>&1 || { tail -5 "$out/synth.log"; fail "synthesis failed, see $out/synth.log"; }

# every register must have become a skewed flop, and only the stages of the
# old synchronizer's four instances may have a clear
flops=$(grep -c "^  lea_skew_flop " "$out/netlist.raw.v")
clears=$(grep -c "^  lea_skew_flop_clear " "$out/netlist.raw.v")
others=$(grep -c "always" "$out/netlist.raw.v")
test "$flops" -gt 0 -a "$others" -eq 0 || fail "the netlist has $flops skewed flops and $others other storage cells"
if [ $variant = current ]; then
  test "$clears" -eq 0 || fail "$clears flops with a clear in the netlist of the current synchronizer"
else
  test "$clears" -eq 8 || fail "$clears flops with a clear, where the old synchronizer's four instances have 8"
fi
{ echo '`timescale 1ps/1ps'; cat "$out/netlist.raw.v"; } > "$out/netlist.v"
echo "reset_skew $variant: $flops flops, $clears with a clear"

# one run a seed, each drawing every flop's skew afresh
begin=$SECONDS
passed=0
failed=0
for seed in $seeds; do
  log=$out/seed_$seed.log
  timeout 120 $sim tests/reset_skew/lea_skew_flop.sv "$out/netlist.v" tests/reset_skew/lea_reset_skew_tb.sv \
    --top lea_reset_skew_tb --seed 1 +skew_seed=$seed > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^RESET SKEW PASS seed $seed:" "$log"; then
    passed=$((passed + 1))
  else
    grep -q "^RESET SKEW \(PASS\|FAIL\)" "$log" || echo "RESET SKEW FAIL seed $seed: no verdict (exit $status), see $log"
    failed=$((failed + 1))
  fi
done
cat "$out"/seed_*.log > "$out/reset_skew.log"

# trials of each case over all seeds, and the first failures of each
for name in fabric_reset core_reset store_write; do
  awk -v name=$name -v variant=$variant '$3 == name && $4 == "seed" { trials += $10; failed += $12; seeds++ }
    END { printf "reset_skew %s: %s, %d trials in %d seeds, %d failed\n", variant, name, trials, seeds, failed }' \
    "$out/reset_skew.log"
  grep "^RESET SKEW FAIL $name " "$out/reset_skew.log" | head -10
done
grep "^RESET SKEW FAIL seed [0-9]*: watchdog" "$out/reset_skew.log"
echo "reset_skew $variant: $((SECONDS - begin)) s for the runs, logs in $out"
echo "reset_skew: $passed passed, $failed failed"
test $failed -eq 0
