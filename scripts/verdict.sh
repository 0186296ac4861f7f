#!/bin/bash
# usage: verdict.sh LEVEL SIGNOFF_LOG
level=$1
log=$2

if [ ! -s "$log" ]; then
  echo "$level: no sign-off log at $log"
  exit 1
fi

verdict=$(grep '^SIGNOFF ' "$log" | tail -1)
echo "$level: ${verdict:-no verdict in $log}"
[[ $verdict =~ ^SIGNOFF\ PASS(\ |$) ]]
