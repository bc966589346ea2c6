#!/bin/bash
# stage.sh OUTPUT LOG INPUT... -- COMMAND...
# Runs COMMAND unless OUTPUT exists and OUTPUT.sha256 holds the digest of the inputs' contents and
# of STAGE_SETTINGS. File dates play no part, because the build folder outlives checkouts.
set -euo pipefail
output=$1
log=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "stage.sh: no command for $output" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "$output: missing input $input" >&2
    exit 1
  fi
done
digest=$( { for input in "${inputs[@]}"; do echo "$input $(sha256sum < "$input" | cut -d' ' -f1)"; done
  echo "settings ${STAGE_SETTINGS:-}"; } | sha256sum | cut -d' ' -f1)

stamp=$output.sha256
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$output: up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
echo "$output: running, log $log"
start=$(date +%s)
if "$@" > "$log" 2>&1 && [ -f "$output" ]; then
  echo "$digest" > "$stamp"
  echo "$output: done in $(( $(date +%s) - start )) s"
else
  tail -n 20 "$log" >&2
  echo "$output: FAILED, log $log" >&2
  exit 1
fi
