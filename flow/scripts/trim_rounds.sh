#!/bin/bash
# One closing clock trim, in rounds: trim_rounds.sh IN OUT LOG, in a stage's environment
# (FLOW_SETTINGS, FLOW_BUILD, FLOW_DIR, ...) with OPENROAD set.
#
# A trim times its changes on the wires of its input, but every chain that it changes is routed
# again, and the router may lay a chain net on other layers: repair-r7's second closing trim read
# every pin within 6.1 ps, and on the extraction of its own output the pins were up to 36.6 ps
# off (a chain net on M6 at 19.8 fF came back on M4 at 9.6 fF). So each round measures the pins at
# FF and SS on the extraction of the round's input, changes nothing where no pin is further off
# than trim(accept) ps, and otherwise trims the pins further off. The output of the last round is
# extracted and measured as well, and OUT is the database that measured best: every figure that
# decides is read on routed wires. The round table goes to reports/LOG_rounds.tsv.
set -euo pipefail
in=$1
out=$2
log=$3
build=$FLOW_BUILD
setting() {
  echo "source $FLOW_SETTINGS; puts \$$1" | tclsh
}
rounds=$(setting "trim(rounds)")
accept=$(setting "trim(accept)")
session() {
  # session LOGNAME VAR=VALUE... SCRIPT
  local name=$1
  shift
  if ! env "$@" > "$build/logs/$name.log" 2>&1; then
    tail -20 "$build/logs/$name.log"
    exit 1
  fi
}
table=$build/reports/${log}_rounds.tsv
printf 'round\tdatabase\tworst_ps\tworst_pin\taccepted\n' > "$table"
best=""
best_worst=""
source_db=$in
for round in $(seq 1 "$rounds") final; do
  if [ "$source_db" != "$in" ]; then
    session "${log}_r${round}.extract" FLOW_ECO_IN="$source_db" \
      "$OPENROAD" -no_init -no_splash -exit "$FLOW_DIR/scripts/eco_extract.tcl"
  fi
  target=${out}_r$round
  rm -f "$build/reports/trim_$source_db.worst" "$build/$target.odb"
  session "${log}_r${round}_FF" FLOW_TRIM_IN="$source_db" FLOW_TRIM_OUT="$target" FLOW_TRIM_CORNER=FF \
    "$OPENROAD" -no_init -no_splash -exit "$FLOW_DIR/scripts/clock_trim.tcl"
  if [ "$round" = final ]; then
    session "${log}_r${round}" FLOW_TRIM_IN="$source_db" FLOW_TRIM_OUT="$target" FLOW_TRIM_MEASURE=1 \
      "$OPENROAD" -no_init -no_splash -exit "$FLOW_DIR/scripts/clock_trim.tcl"
  else
    session "${log}_r${round}" FLOW_TRIM_IN="$source_db" FLOW_TRIM_OUT="$target" FLOW_TRIM_ACCEPT="$accept" \
      "$OPENROAD" -no_init -no_splash -exit "$FLOW_DIR/scripts/clock_trim.tcl"
  fi
  grep -h "FLW-0062\|FLW-0064\|FLW-0073\|FLW-0144" "$build/logs/${log}_r${round}.log" || true
  figures=$build/reports/trim_$source_db.worst
  if [ ! -s "$figures" ]; then
    echo "trim rounds: no measurement of $source_db at $figures" >&2
    exit 1
  fi
  read -r worst pin accepted < <(sed -n 2p "$figures")
  printf '%s\t%s\t%s\t%s\t%s\n' "$round" "$source_db" "$worst" "$pin" "$accepted" >> "$table"
  if [ -z "$best" ] || awk -v a="$worst" -v b="$best_worst" 'BEGIN { exit !(a < b) }'; then
    best=$source_db
    best_worst=$worst
  fi
  if [ "$accepted" = 1 ]; then
    break
  fi
  if [ ! -f "$build/$target.odb" ]; then
    echo "trim rounds: round $round wrote no $build/$target.odb" >&2
    exit 1
  fi
  source_db=$target
done
cp "$build/$best.odb" "$build/$out.odb"
echo "trim rounds: $out is $best, worst pin $best_worst ps off at SS or FF on its extraction"
