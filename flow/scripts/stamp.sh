#!/bin/sh
# usage: stamp.sh STAMP STAGE SETTINGS INPUT...
# rewrites STAMP only when the stage's settings or the content of its inputs change
stamp=$1
stage=$2
settings=$3
shift 3
mkdir -p "$(dirname "$stamp")"
digest_input="$stamp.input"
tclsh "$(dirname "$0")/settings.tcl" "$settings" "$stage" > "$digest_input" || exit 1
md5sum "$@" >> "$digest_input" || exit 1
digest=$(md5sum < "$digest_input" | cut -c1-32)
rm -f "$digest_input"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
