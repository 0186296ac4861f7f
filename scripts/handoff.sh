#!/bin/bash
# usage: handoff.sh OUT_DIR MANIFEST, with a line "view source" for each file
out=$1
manifest=$2
missing=0

rm -rf "$out"
mkdir -p "$out"
while read -r view source; do
  [ -z "$view" ] && continue
  if [ -s "$source" ]; then
    cp "$source" "$out/$view"
  else
    echo "missing: $view ($source)"
    missing=$((missing + 1))
  fi
done < "$manifest"

count=$(ls "$out" | wc -l)
if [ "$missing" -ne 0 ]; then
  echo "$(basename "$out"): $missing views missing"
  exit 1
fi
echo "$(basename "$out"): $count views"
