#!/bin/bash
# control mutant 103 of lea_cluster_lp and the same fault in the other levels,
# stage_first's reset held off, proved to change no output of lea_sequencer on
# the lower-power sources (build/lp/src), or with --level on release 1.0's
# (base, rtl/cluster) or a derivative's (p512 or p512_eco, build/<level>/src).
# --fault marker holds off the reset of the whole step marker (stage_valid,
# stage_first and stage_last) instead. --status-out-of-reset compares the
# status outputs read by lea_regs only while rst_n is high, and every other
# output in every cycle. --bad runs the same proof on a mutant whose marker
# takes bundle_last, which must end in a counterexample.
set -u
cd "$(dirname "$0")/../../.."

bad=0
level=lp
fault=first
out_of_reset=0
usage=""
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=1 ;;
    --level) level=${2:-}; shift ;;
    --fault) fault=${2:-}; shift ;;
    --status-out-of-reset) out_of_reset=1 ;;
    *) usage="unknown option '$1'" ;;
  esac
  shift
done

name=stage_first$([ "$level" != lp ] && echo " --level $level")$([ "$fault" != first ] && echo " --fault $fault")$([ $out_of_reset -eq 1 ] && echo " --status-out-of-reset")$([ $bad -eq 1 ] && echo " --bad")
suffix=$([ $out_of_reset -eq 1 ] && echo _out_of_reset)$([ $bad -eq 1 ] && echo _bad)
here=tests/formal/stage_first
limit=${FORMAL_TIMEOUT:-600}

fail() {
  echo "FAIL $name: $1"
  exit 1
}

test -z "$usage" || fail "$usage"
case $fault in
  first) held="stage_first's reset" ;;
  marker) held="the marker's reset" ;;
  *) fail "unknown fault '$fault', first or marker" ;;
esac

# sources per level
# the miter carries each level's extra ports under its own define: break_mode
# and step_break from the lower-power build on (STEP_BREAK), the wider prog_len
# and imem_half_next of the derivatives (DEEP_PROGRAM), and p512_eco's
# known_break and step_known_break (KNOWN_BREAK)
case $level in
  lp)
    src=build/lp/src/rtl/cluster
    work=build/lp/formal/stage_$fault$suffix
    design=designs/lea_cluster_lp.json
    defines="-D STEP_BREAK"
    ;;
  base)
    src=rtl/cluster
    work=build/formal/stage_${fault}_base$suffix
    design=design.json
    defines=""
    ;;
  p512)
    src=build/p512/src/rtl/cluster
    work=build/p512/formal/stage_$fault$suffix
    design=designs/lea_cluster_p512.json
    defines="-D STEP_BREAK -D DEEP_PROGRAM"
    ;;
  p512_eco)
    src=build/p512_eco/src/rtl/cluster
    work=build/p512_eco/formal/stage_$fault$suffix
    design=designs/lea_cluster_p512_eco.json
    defines="-D STEP_BREAK -D DEEP_PROGRAM -D KNOWN_BREAK"
    ;;
  *)
    fail "unknown level '$level', lp, base, p512 or p512_eco"
    ;;
esac

for tool in sby yosys yosys-abc timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
if [ "$level" != base ]; then
  test -f build/$level/src/applied || fail "build/$level/src is missing: make $(echo $level | tr _ -)-sources"
fi
test -f $design || fail "$design is missing"

# shortest core reset in whole cycles (Matale-LEA specification, Resets: 20 ns)
period=$(python3 -c "import json, sys; print(next(c['period_ns'] for c in json.load(open(sys.argv[1]))['clocks'] if c['port'] == 'core_clk'))" $design) \
  || fail "no core_clk period in $design"
reset_cycles=${FORMAL_RESET_CYCLES:-$(python3 -c "import sys; print(int(20 / float(sys.argv[1])))" $period)}
test "$reset_cycles" -ge 1 2> /dev/null || fail "a reset of '$reset_cycles' cycles"

rm -rf $work
mkdir -p $work/original $work/mutant
for module in lea_issue lea_step_words lea_step_status lea_vs_access lea_sequencer; do
  cp $src/$module.sv $work/original/ || fail "$src/$module.sv is missing"
done

# the mutant: stage_first, or the whole marker, shifts in reset as it does
# out of it
if [ "$fault" = first ]; then
  shift=$(grep -o "stage_first <= {.*};" $src/lea_step_status.sv)
  test $(echo "$shift" | grep -c .) -eq 1 || fail "no single shift of stage_first in $src/lea_step_status.sv"
  sed "s/stage_first <= '0;/$shift/" $src/lea_step_status.sv > $work/mutant/lea_step_status.sv
else
  sed "/if (!rst_n) begin/{N;s/if (!rst_n) begin\(\n *stage_valid <= '0;\)/if (1'b0) begin\1/}" $src/lea_step_status.sv > $work/mutant/lea_step_status.sv
  grep -A1 "if (1'b0) begin" $work/mutant/lea_step_status.sv | grep -q "stage_valid <= '0;" \
    || fail "no reset branch of the marker in $src/lea_step_status.sv"
fi
expected=1
if [ $bad -eq 1 ]; then
  sed -i 's/\(stage_first <= {.*\)bundle_first}/\1bundle_last}/' $work/mutant/lea_step_status.sv
  expected=2
fi
changed=$(diff $src/lea_step_status.sv $work/mutant/lea_step_status.sv | grep -c "^>")
test $changed -eq $expected || fail "the mutant changes $changed lines of lea_step_status.sv, not $expected"

cp $here/miter.sv $work/
test $out_of_reset -eq 0 || defines="$defines -D STATUS_OUT_OF_RESET"
sed -e "s/@reset_cycles@/$reset_cycles/" -e "s/@defines@/$defines/" $here/stage_first.sby > $work/stage_first.sby

log=$work/sby.log
begin=$SECONDS
# sby takes job slots from a make jobserver that it finds in MAKEFLAGS, and
# under make -j it then waits for slots that the other proofs hold
(cd $work && MAKEFLAGS= timeout --kill-after=10 $limit sby -f -j 1 stage_first.sby > sby.log 2>&1)
status=$?
seconds=$((SECONDS - begin))
test $status -ne 124 || fail "no verdict after $limit s, see $log"

if [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $log; then
  # an output left open in the miter drops out without a warning, so every
  # output in the sequencer's header must have its own assertion in the model
  outputs=$(sed -n '/^module lea_sequencer/,/);/p' $src/lea_sequencer.sv | grep -o "^ *output logic *\(\[[^]]*\]\)\? *[a-z0-9_]*" | awk '{print $NF}')
  test -n "$outputs" || fail "no outputs found in $src/lea_sequencer.sv"
  for output in $outputs; do
    grep -q "cell \$assert .${output}_equal$" $work/stage_first/model/design_prep.il \
      || fail "the miter does not compare $output, an output of $src/lea_sequencer.sv"
  done

  compared=""
  if [ $out_of_reset -eq 1 ]; then
    relaxed=$(grep -A1 "if (status_compared)$" $work/miter.sv | grep -o "[a-z_]*_equal" | sed 's/_equal$//')
    test -n "$relaxed" || fail "no status outputs found in $work/miter.sv"
    compared=", $(echo $relaxed | sed 's/ / and /') only out of reset"
  fi
  echo "PASS $name: every output of lea_sequencer equal with and without $held$compared, reset pulses of $reset_cycles or more cycles, proved by PDR ($seconds s)"
  exit 0
fi

# the first output that differs, and where
failed=$(grep -m 1 -o "failed assertion stage_first_miter\.[a-z_]* .* step [0-9]*" $log)
if [ -n "$failed" ]; then
  output=$(echo "$failed" | sed 's/^failed assertion stage_first_miter\.\([a-z_]*\)_equal .*/\1/')
  step=${failed##* }
  grep "failed assertion" $log
  fail "counterexample, $output differs in step $step (trace $work/stage_first/engine_0/trace.vcd)"
fi
grep "summary\|ERROR" $log | tail -5
fail "not proved (sby exit $status), see $log"
