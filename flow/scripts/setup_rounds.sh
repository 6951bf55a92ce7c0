#!/bin/bash
# The top's last setup repair, in rounds: setup_rounds.sh IN OUT LOG, in a stage's environment
# (FLOW_SETTINGS, FLOW_BUILD, FLOW_DIR, ...) with OPENROAD set.
#
# A mission pass at SS (flow/scripts/close.tcl) times its changes on the extraction of its input,
# and a net whose pins it changed is timed there without its wires until it is routed again:
# release-r7's last closing pass read +2.8 ps before its repair and +13.2 ps after it (one cell
# resized, pins swapped on nine), and the extraction of its output read -3.4 ps, which sign-off
# confirmed. So each round measures setup at SS on the extraction of its input, changes nothing
# once the worst slack is at least eco(slack_margin), and otherwise repairs; the output of the
# last round is extracted and measured as well, and OUT is the database that measured best. Every
# figure that decides is read on routed wires. The round table goes to reports/LOG_rounds.tsv.
set -euo pipefail
in=$1
out=$2
log=$3
build=$FLOW_BUILD
setting() {
  echo "source $FLOW_SETTINGS; puts \$$1" | tclsh
}
rounds=$(setting "close(setup_rounds)")
accept=$(setting "eco(slack_margin)")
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
printf 'round\tdatabase\tsetup_ps\thold_ps\taccepted\n' > "$table"
best=""
best_setup=""
source_db=$in
for round in $(seq 1 "$rounds") final; do
  session "${log}_r${round}.extract" FLOW_ECO_IN="$source_db" \
    "$OPENROAD" -no_init -no_splash -exit "$FLOW_DIR/scripts/eco_extract.tcl"
  target=${out}_r$round
  rm -f "$build/$target.odb"
  if [ "$round" = final ]; then
    session "${log}_r${round}" FLOW_CLOSE_IN="$source_db" FLOW_CLOSE_OUT="$target" FLOW_CLOSE_PASS=func \
      FLOW_CLOSE_CORNER=SS FLOW_CLOSE_MEASURE=1 "$OPENROAD" -no_init -no_splash -exit "$FLOW_DIR/scripts/close.tcl"
  else
    session "${log}_r${round}" FLOW_CLOSE_IN="$source_db" FLOW_CLOSE_OUT="$target" FLOW_CLOSE_PASS=func \
      FLOW_CLOSE_CORNER=SS "$OPENROAD" -no_init -no_splash -exit "$FLOW_DIR/scripts/close.tcl"
  fi
  line=$(grep -h "FLW-0030\] close_func_SS_before SS:" "$build/logs/${log}_r${round}.log" || true)
  setup=$(sed -n 's/.* setup \(-\?[0-9.]*\) ps, hold.*/\1/p' <<< "$line")
  hold=$(sed -n 's/.* hold \(-\?[0-9.]*\) ps.*/\1/p' <<< "$line")
  if [ -z "$setup" ] || [ -z "$hold" ]; then
    echo "setup rounds: no setup and hold figure of $source_db in $build/logs/${log}_r${round}.log" >&2
    exit 1
  fi
  accepted=$(awk -v s="$setup" -v a="$accept" 'BEGIN { print (s >= a) ? 1 : 0 }')
  printf '%s\t%s\t%s\t%s\t%s\n' "$round" "$source_db" "$setup" "$hold" "$accepted" >> "$table"
  if [ -z "$best" ] || awk -v a="$setup" -v b="$best_setup" 'BEGIN { exit !(a > b) }'; then
    best=$source_db
    best_setup=$setup
  fi
  if [ "$round" = final ] || [ "$accepted" = 1 ]; then
    break
  fi
  if [ ! -f "$build/$target.odb" ]; then
    echo "setup rounds: round $round wrote no $build/$target.odb" >&2
    exit 1
  fi
  source_db=$target
done
cp "$build/$best.odb" "$build/$out.odb"
echo "setup rounds: $out is $best, setup $best_setup ps at SS on its extraction"
