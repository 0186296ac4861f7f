#!/bin/bash
# prints a level's sign-off verdict, and fails unless it is SIGNOFF PASS
level=$1
log=$2

if [ ! -s "$log" ]; then
  echo "$level: no sign-off log at $log"
  exit 1
fi

verdict=$(grep '^SIGNOFF ' "$log" | tail -1)
echo "$level: ${verdict:-no verdict in $log}"
[[ $verdict =~ ^SIGNOFF\ PASS(\ |$) ]]
