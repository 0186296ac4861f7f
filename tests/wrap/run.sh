#!/bin/bash
# the wrap run of the cluster bench on the lower-power sources (build/lp/src), or
# on the derivative's with WRAP_LEVEL=p512 or p512_eco: a break-mode run breaks in step 65,537,
# after STEP_COUNT has wrapped. --bad runs it with a wrong expected count and passes
# only when the bench fails on that count.
set -u
cd "$(dirname "$0")/../.."

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
fi

level=${WRAP_LEVEL:-lp}
case $level in
  lp) program_sram=fakeram_256x128 ;;
  p512|p512_eco) program_sram=fakeram7_256x256 ;;
  *) echo "FAIL wrap: unknown level $level"; exit 1 ;;
esac
src=build/$level/src
work=build/$level/wrap
design=designs/lea_cluster_$level.json
limit=${WRAP_TIMEOUT:-600}
planted="BENCH FAIL wrap: STEP_COUNT after the wrap: 0010 reads 00000001, expected 00000002"
name=wrap$([ $bad -eq 1 ] && echo " --bad")

fail() {
  echo "FAIL $name: $1"
  exit 1
}

test -f $src/applied || fail "$src is missing: make ${level//_/-}-sources"
period=$(python3 -c "import json, sys; print(next(c['period_ns'] for c in json.load(open(sys.argv[1]))['clocks'] if c['port'] == 'core_clk'))" $design) \
  || fail "no core_clk period in $design"
files="$(cat build/$level/files.f) $src/tb/common/lea_tb_pkg.sv $src/tb/common/$program_sram.sv \
  $src/tb/common/fakeram7_256x32.sv $src/model/lea_ref_pkg.sv $src/model/lea_cluster_model.sv $src/tb/cluster/lea_cluster_tb.sv"
plusargs=(+test=wrap +period_ns=$period)
log=$work/wrap.log
if [ $bad -eq 1 ]; then
  plusargs+=(+expect_wrap_count=2)
  log=$work/wrap_bad.log
fi

mkdir -p $work
rm -f $log
begin=$SECONDS
timeout --kill-after=10 $limit tools/sim_run.sh $log lea_cluster_tb "$files" "${plusargs[@]}"
status=$?
seconds=$((SECONDS - begin))
test $status -ne 124 || fail "no verdict after $limit s, see $log"
if [ $status -ne 0 ]; then
  tail -5 $log 2>/dev/null
  fail "the simulator stopped with status $status, see $log"
fi

# the bench's last word is its verdict; lines that the simulator prints after it do not count
verdict=$(grep "^BENCH \(PASS\|FAIL\)" $log | tail -1)
if [ $bad -eq 0 ]; then
  test "$verdict" = "BENCH PASS" || { grep "^BENCH FAIL" $log | head -5; fail "the bench did not pass, see $log"; }
  echo "PASS wrap: a break in step 65,537 with STEP_COUNT wrapped, as the model gives ($seconds s)"
else
  test "$verdict" != "BENCH PASS" || fail "the bench passed with a wrong expected count, see $log"
  grep -q -F "$planted" $log || { grep "^BENCH FAIL" $log | head -5; fail "the bench failed, but not on the count planted, see $log"; }
  echo "PASS wrap --bad: the bench failed on the count planted ($seconds s)"
  grep -m 1 -F "$planted" $log
fi
