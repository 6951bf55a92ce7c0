#!/bin/bash
# same_inputs.sh LEVEL SIGNOFF_OUT [BUILD]: whether sign-off's export of a level's final database
# equals the flow's own files, so that the own checks, run on the flow's files beside sign-off,
# judged what sign-off judged. Compares layout/final.v with BUILD/8_final.v and each
# parasitics/CORNER.spef with BUILD/8_final.spef (BUILD is build/LEVEL unless given), the SPEF's
# *DATE line left out. Exits 0 only if every file is there and equal.
set -u
level=$1
out=$2
build=${3:-build/$level}
status=0
compare() {
  if [ ! -f "$1" ] || [ ! -f "$2" ]; then
    echo "same_inputs: $level: FAIL $1 or $2 missing"
    status=1
  elif cmp -s <(grep -v '^\*DATE' "$1") <(grep -v '^\*DATE' "$2"); then
    echo "same_inputs: $level: $1 equals $2"
  else
    echo "same_inputs: $level: FAIL $1 differs from $2"
    status=1
  fi
}
compare "$out/layout/final.v" "$build/8_final.v"
count=0
for spef in "$out"/parasitics/*.spef; do
  [ -f "$spef" ] || continue
  count=$((count + 1))
  compare "$spef" "$build/8_final.spef"
done
if [ $count -eq 0 ]; then
  echo "same_inputs: $level: FAIL no parasitics in $out"
  status=1
fi
exit $status
