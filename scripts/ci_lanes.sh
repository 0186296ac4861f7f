#!/bin/bash
# the landing checks in two lanes side by side: the first lane's steps at
# LANE1_THREADS, the second's at LANE2_THREADS, each through scripts/ci.sh
# with logs of its own. prints each lane's results after both have ended, and
# fails unless both lanes end with every step passed.
# usage: scripts/ci_lanes.sh "STEP ..." "STEP ..."
cd "$(dirname "$0")/.."
[ $# -eq 2 ] && [ -n "$1" ] && [ -n "$2" ] || { echo "usage: scripts/ci_lanes.sh \"STEP ...\" \"STEP ...\""; exit 2; }
logs=${STEP_LOGS:-build/ci}
mkdir -p "$logs/lane1" "$logs/lane2"
start=$(date +%s)
STEP_LOGS="$logs/lane1" THREADS=${LANE1_THREADS:-10} scripts/ci.sh $1 > "$logs/lane1.out" 2>&1 &
pid1=$!
STEP_LOGS="$logs/lane2" THREADS=${LANE2_THREADS:-5} scripts/ci.sh $2 > "$logs/lane2.out" 2>&1 &
pid2=$!
wait $pid1; rc1=$?
wait $pid2; rc2=$?
status=0
for lane in 1 2; do
  rc_var=rc$lane
  echo "lane $lane:"
  sed 's/^/  /' "$logs/lane$lane.out"
  # a lane passes only with exit 0 and its closing count of no failures
  if [ "${!rc_var}" -ne 0 ] || ! tail -1 "$logs/lane$lane.out" | grep -qx '[0-9][0-9]* passed, 0 failed'; then
    echo "lane $lane failed"
    status=1
  fi
done
echo "both lanes ended in $(( $(date +%s) - start )) s"
exit $status
