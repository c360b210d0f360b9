#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh
# Checks run on every landing
# ----------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# One step: its name, then the command
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)"
    return 0
  fi
  echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
  tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  return 1
}

# Function of both levels, the partition flow and the tile synthesis run
# side by side: signoff takes 6 cores, each flow branch 4.
function_branch() {
  step function_hci_pchan signoff run signoff/hci_pchan.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/so_function_hci_pchan || return 1
  step function_hci_tile signoff run signoff/hci_tile.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/so_function_hci_tile || return 1
  step measure_selftest make measure-selftest || return 1
  step route_selftest make pchan-route-selftest || return 1
  step groute_selftest make tile-groute-selftest || return 1
  step pins_selftest make check-pins-selftest || return 1
  step lane_report_selftest make lane-report-selftest || return 1
  step views_merge_selftest make views-merge-selftest || return 1
  step views_modes_selftest make views-modes-selftest || return 1
  step drc_cover_selftest make drc-cover-selftest || return 1
}

partition_branch() {
  local status=0
  step pchan_place make pchan-place || return 1
  step pchan_early signoff run signoff/hci_pchan.toml --early build/hci_pchan/place.odb -j 2 --out build/ci/so_early_hci_pchan || status=1
  step floorplan_check make check-floorplan || status=1
  step floorplan_check_selftest make check-floorplan-selftest || status=1
  step pchan_views make pchan-views || status=1
  step pchan_stitch make pchan-stitch || return 1
  step scan_sim_pchan make scan-sim-pchan || status=1
  step scan_sim_selftest make scan-sim-selftest || status=1
  return $status
}

# The tile's early run reads the partition's views, so it waits for the
# partition branch
tile_branch() {
  step tile_synth make tile-synth || return 1
  while kill -0 "$partition_pid" 2> /dev/null; do
    sleep 10
  done
  step tile_early signoff run signoff/hci_tile.toml --early build/hci_tile/synth.v -j 2 --out build/ci/so_early_hci_tile || return 1
  step tile_pins make check-pins || return 1
}

function_branch > "$log_dir/function_branch.txt" 2>&1 &
function_pid=$!
partition_branch > "$log_dir/partition_branch.txt" 2>&1 &
partition_pid=$!
tile_branch > "$log_dir/tile_branch.txt" 2>&1 &
tile_pid=$!

for branch in function:$function_pid partition:$partition_pid tile:$tile_pid; do
  wait "${branch#*:}" || true
done

for branch in function partition tile; do
  cat "$log_dir/${branch}_branch.txt"
done

passed=$(cat "$log_dir"/*_branch.txt | grep -c '^PASS' || true)
failed=$(cat "$log_dir"/*_branch.txt | grep -c '^FAIL' || true)
# Every call of step above must report once
expected=$(grep -cE '^ +step [a-z_]+ ' "$0")
missing=$(( expected - passed - failed ))
if [ "$missing" -ne 0 ]; then
  echo "FAIL $missing of $expected steps did not report, as an earlier step of their branch failed or a step was counted twice"
  failed=$(( failed + (missing > 0 ? missing : -missing) ))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
