#!/bin/sh
# ----------------------------------------------------------------------
# stage.sh
# Run a flow stage when its inputs' content changed
# ----------------------------------------------------------------------

set -e

# Arguments: NAME DIR "INPUTS" "OUTPUTS" COMMAND...
name=$1
dir=$2
inputs=$3
outputs=$4
shift 4

digest_file=$dir/$name.digest
log=$dir/logs/$name.log
mkdir -p "$dir/logs"

# Content digest of the command line and every input. Dates are never
# compared, because build/ can come back under a fresh checkout.
digest=$(
  {
    echo "$*"
    for file in $inputs; do
      if [ -f "$file" ]; then
        echo "$file $(sha256sum < "$file")"
      else
        echo "$file missing"
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

current=yes
for file in $outputs; do
  [ -f "$file" ] || current=no
done
if [ "$current" = yes ] && [ -f "$digest_file" ] && [ "$(cat "$digest_file")" = "$digest" ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$digest_file"
echo "$name: running, log in $log"
start=$(date +%s)
status=0
"$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "$name $seconds s exit $status" >> "$dir/logs/runtime.txt"

if [ "$status" -ne 0 ]; then
  tail -n 20 "$log"
  echo "$name: failed after $seconds s (exit $status)"
  exit "$status"
fi
for file in $outputs; do
  if [ ! -f "$file" ]; then
    echo "$name: $file was not written"
    exit 1
  fi
done
echo "$digest" > "$digest_file"
echo "$name: done in $seconds s"
