#!/bin/bash
# usage: tools/equiv.sh TOP FILELIST NETLIST STAGES_DIR WORK_DIR "LIBS" [scan ports to drop]
set -euo pipefail
top=$1
filelist=$2
netlist=$3
stages=$4
work=$5
libs=$6
drop_ports=${7:-scan_out}
threads=${THREADS:-4}

rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
stages=$(cd "$stages" && pwd -P)

# reference without the scan outputs
remove=()
for port in $drop_ports; do
  remove+=(--remove-port "$port")
done
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${remove[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" $(cat "$filelist") > "$work/ref.log" 2>&1

# netlist copy with the scan outputs turned into wires
python3 - "$netlist" "$work/in/netlist.v" $drop_ports <<'PY'
import re, sys
text = open(sys.argv[1]).read()
for port in sys.argv[3:]:
    text, ports = re.subn(r",\s*\b%s\b(\s*\))" % port, r"\1", text, count=1)
    text, decls = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % port, r"wire \1%s;" % port, text, count=1)
    if ports != 1 or decls != 1:
        sys.exit("port %s not found in the netlist" % port)
open(sys.argv[2], "w").write(text)
PY

lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['$stages']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
set +e
eqcheck --config job.yaml > run.out 2>&1
rc=$?
set -e
grep "Verdict" run.out | tail -1
# exit 1 is a proved difference; any other failing exit is no answer
if [ $rc -eq 1 ]; then
  echo "not equivalent"
elif [ $rc -ne 0 ]; then
  echo "no answer"
fi
if [ $rc -ne 0 ]; then
  echo "equivalence failed (exit $rc)"
  exit 1
fi
