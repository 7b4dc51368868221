#!/usr/bin/env bash
# Release run from a clean checkout

set -u -o pipefail
build=${BUILD:-build}
# committed seed of each grade
seed_8=${SEED_8:-2}
seed_7=${SEED_7:-1}
seeds=(--seed-8 "$seed_8" --seed-7 "$seed_7")
folder=$build/release
start=$(date +%s)

# Install the packages, or with PACKAGES=check only check them, and stop
# before any step when one is missing
packages_options=()
[ "${PACKAGES:-install}" = check ] && packages_options=(--check)
flow/packages.sh release "${packages_options[@]}" || { echo "release: stopped, a package is missing" >&2; exit 1; }

# Refuse a work tree that differs from its commit
if [ -n "$(git status --porcelain --untracked-files=normal)" ]; then
  echo "release: the work tree differs from the commit, a release needs a clean checkout" >&2
  exit 1
fi
mkdir -p "$folder"
rm -rf "$folder"/logs "$folder"/time "$folder"/steps.md "$folder"/summary.md
commit=$(git rev-parse HEAD)
echo "=== release: commit $commit"

# Stop at once when the disk cannot hold what the steps write.
# RELEASE_DISK_GB replaces the planned figure, and RELEASE_PLAN_ONLY=1 stops
# after showing the plan.
python3 flow/release_plan.py check-disk --build "$build" "${seeds[@]}" ${RELEASE_DISK_GB:+--disk-gb "$RELEASE_DISK_GB"} || {
  echo "release: stopped, not enough free disk" >&2
  exit 1
}
if [ "${RELEASE_PLAN_ONLY:-0}" = 1 ]; then
  python3 flow/release_plan.py plan --build "$build" "${seeds[@]}"
  exit 0
fi

# Run every step side by side within the cores and memory of the plan, each
# under /usr/bin/time, and remove the bulky intermediate files at the end
failed=""
python3 flow/release_plan.py run --build "$build" "${seeds[@]}" || failed="steps (see $folder/steps.md)"

# Gather the figures
{
  echo "# Release run of commit $commit"
  echo
  for file in "$build"/synth/summary.md "$build"/pack/summary.md "$build"/fold-equivalence/summary.md \
      "$build"/coverage/summary.md \
      "$build"/full_length/summary.md "$build"/pnr/g8_seeds.md "$build"/pnr/g7_seeds.md \
      "$build"/pnr/g8_s*/summary.md "$build"/pnr/g7_s*/summary.md \
      "$build"/pnr/g8_s"$seed_8"/crossings.md "$build"/pnr/g8_s"$seed_8"/io_budget.md \
      "$build"/pnr/g7_s"$seed_7"/crossings.md "$build"/pnr/g7_s"$seed_7"/io_budget.md \
      "$build"/pnr/g8_s"$seed_8"/reset_reach.txt "$build"/pnr/g7_s"$seed_7"/reset_reach.txt; do
    if [ -f "$file" ]; then cat "$file"; echo; else echo "MISSING: $file"; echo; failed="${failed:+$failed, }missing $file"; fi
  done
  echo "## Eye training cases and release planted rows"
  echo
  for log in "$folder/logs/sim-training.log" "$folder/logs/mutants-release.log"; do
    if [ -f "$log" ]; then
      grep -E "^(PASS|FAIL) |passed, .* failed|plant_bugs: m[0-9]+ |expect_passes" "$log" | sed 's/^/    /'
    else
      echo "MISSING: $log"
      failed="${failed:+$failed, }missing $log"
    fi
    echo
  done
  echo "## Bitstreams and tools"
  echo
  echo "| Grade | Seed | Bitstream SHA-256 |"
  echo "|---|---|---|"
  for grade in 8 7; do
    seed_name=seed_$grade
    seed=${!seed_name}
    bitstream="$build/bit/g$grade/tineola.bit"
    if [ -f "$bitstream" ]; then
      echo "| $grade | $seed | $(sha256sum "$bitstream" | cut -d' ' -f1) |"
    else
      echo "| $grade | $seed | MISSING |"
      failed="${failed:+$failed, }missing $bitstream"
    fi
  done
  echo
  echo "| Tool | Version |"
  echo "|---|---|"
  echo "| yosys | $(yosys -V 2>&1 | head -n 1) |"
  echo "| nextpnr-ecp5 | $(nextpnr-ecp5 --version 2>&1 | head -n 1 | tr -d '"') |"
  echo "| Trellis (ecppack) | $(ecppack --version 2>&1 | head -n 1) |"
  echo "| Verilator | $(verilator --version 2>&1 | head -n 1) |"
  echo
  echo "## Step times and memory"
  echo
  echo "The largest process is the peak resident memory of the largest single"
  echo "process of a step (/usr/bin/time). The step figure is the sum over the"
  echo "step's processes, sampled every 2 s."
  echo
  cat "$folder/steps.md"
} > "$folder/summary.md"

# Both grades are bars of this release, on the same netlist
timing=""
for grade in 8 7; do
  seed_name=seed_$grade
  seed=${!seed_name}
  if grep -q "timing_summary: PASS" <(python3 scripts/timing_summary.py \
      --seeds $(for s in 1 2 3 4; do echo "$build/pnr/g${grade}_s$s"; done) \
      --committed "$build/pnr/g${grade}_s$seed" 2>&1); then
    echo "=== release: grade $grade timing bar: pass"
  else
    echo "=== release: grade $grade timing bar: FAILED"
    timing="${timing:+$timing, }grade $grade timing"
  fi
done
echo "=== release: steps"
cat "$folder/steps.md"
echo "=== release: total $(( $(date +%s) - start )) s, figures in $folder/summary.md"
failed="${failed:+$failed${timing:+, }}$timing"
if [ -n "$failed" ]; then
  echo "=== release: NOT MET (failed: $failed)"
  exit 1
fi
echo "=== release: every check passed"
