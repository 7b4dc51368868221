#!/usr/bin/env bash
# Continuous integration steps

set -u -o pipefail
make_command=${MAKE:-make}
folder=build/ci
mkdir -p "$folder"
rm -f "$folder"/times.txt "$folder"/*.log
start=$(date +%s)

# Run one chain of make targets into its own log, with the time of each
run_chain() {
  local name=$1
  shift
  local status=0 result target_start
  for target in "$@"; do
    target_start=$(date +%s)
    $make_command --no-print-directory "$target" >> "$folder/$name.log" 2>&1
    result=$?
    [ "$result" -eq 0 ] || status=1
    echo "$target: $(( $(date +%s) - target_start )) s, status $result" >> "$folder/times.txt"
  done
  return $status
}

# Start the long chains side by side. The coverage run judges every case of
# tests/cases bit for bit as make sim does, so CI runs the cases once.
declare -A chains=(
  [synth-pack]="synth isolation pack"
  [unit-link]="unit-link"
  [unit-core]="unit-core"
  [unit-host]="unit-host unit-delay"
  [model-test]="model-test"
  [coverage]="coverage"
  [mutants]="mutants"
)
declare -A pids=()
for name in synth-pack coverage mutants unit-link unit-core unit-host model-test; do
  # shellcheck disable=SC2086
  run_chain "$name" ${chains[$name]} &
  pids[$name]=$!
  echo "=== ci: ${chains[$name]} started in the background, log in $folder/$name.log"
done

# Run the short checks meanwhile
failed=""
for step in lint audit regmap-check driver-check; do
  step_start=$(date +%s)
  echo "=== ci: $step"
  if $make_command --no-print-directory "$step"; then
    echo "=== ci: $step passed in $(( $(date +%s) - step_start )) s"
    echo "$step: $(( $(date +%s) - step_start )) s, status 0" >> "$folder/times.txt"
  else
    echo "=== ci: $step FAILED after $(( $(date +%s) - step_start )) s"
    echo "$step: $(( $(date +%s) - step_start )) s, status 1" >> "$folder/times.txt"
    failed="${failed:+$failed, }$step"
  fi
done

# Collect the chains in the order they finish
left=${#pids[@]}
while [ "$left" -gt 0 ]; do
  finished=""
  wait -n -p finished "${pids[@]}"
  status=$?
  if [ -z "$finished" ]; then
    echo "=== ci: FAILED, wait returned $status without a finished chain"
    failed="${failed:+$failed, }lost chains ${!pids[*]}"
    break
  fi
  for name in "${!pids[@]}"; do
    [ "${pids[$name]}" = "$finished" ] || continue
    unset "pids[$name]"
    echo "=== ci: ${chains[$name]} finished after $(( $(date +%s) - start )) s, status $status"
    if [ "$status" -ne 0 ]; then
      cat "$folder/$name.log"
      failed="${failed:+$failed, }${chains[$name]}"
    else
      tail -n 25 "$folder/$name.log"
    fi
  done
  left=${#pids[@]}
done

echo "=== ci: step times"
cat "$folder/times.txt"
echo "=== ci: total $(( $(date +%s) - start )) s"
if [ -n "$failed" ]; then
  echo "=== ci: FAILED in $failed"
  exit 1
fi
echo "=== ci: every step passed"
