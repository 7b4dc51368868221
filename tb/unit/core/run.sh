#!/bin/sh
# Build and run the core-side unit testbenches
# usage: run.sh [rtl folder]   (default: the project's rtl/)
# RTL_OVERRIDE names a folder whose files replace those of the RTL folder,
# and UNIT_OUT the folder of the builds and logs.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${1:-$root/rtl}
out=${UNIT_OUT:-$root/build/core/unit}
mkdir -p "$out"

# check the replacement files, each must have its namesake in the RTL folder
override=${RTL_OVERRIDE:-}
if [ -n "$override" ]; then
  if [ ! -d "$override" ]; then
    echo "unit: RTL_OVERRIDE $override is not a folder"
    exit 1
  fi
  for file in "$override"/*; do
    if [ ! -f "$rtl/$(basename "$file")" ]; then
      echo "unit: $file replaces no file of $rtl"
      exit 1
    fi
    echo "unit: $(basename "$file") taken from $override"
  done
fi

source_path() {
  if [ -n "$override" ] && [ -f "$override/$1" ]; then echo "$override/$1"; else echo "$rtl/$1"; fi
}

core_sources="tineola_pkg.sv tineola_regs_pkg.sv cdc_sync.sv cdc_handshake.sv cdc_count.sv alignment_arbiter.sv lane_reader.sv marker_barrier.sv deframer.sv core_subcarrier.sv"
output_sources="tineola_pkg.sv cdc_sync.sv cdc_handshake.sv cdc_count.sv reset_sync.sv fifo_memory.sv output_fifo.sv bus_scheduler.sv output_check.sv output_path.sv"

core_tests="commit same_id wide_skew slip_early slip_late slip_two_early slip_two_late all_late missing miss_flag id_bad tick start_value no_arm arm_running disable disable_in_check cut fifo_ready map_reset lane_reset stale_report stale_generation relock_polarity relock_swap first_release_map moved moved_disabled"
output_tests="fairness full_rate reset_out reset_core check_words"

failed=0
passed=0

# lint the units, every warning fails
lint() {
  name=$1
  shift
  files=""
  for file in "$@"; do files="$files $(source_path "$file")"; done
  echo "unit: linting $name"
  if verilator --lint-only -Wall --top-module "$name" "$here/lint.vlt" $files > "$out/$name.lint.log" 2>&1; then
    passed=$((passed + 1))
  else
    echo "unit: lint of $name FAILED, see $out/$name.lint.log"
    failed=$((failed + 1))
  fi
}

lint core_subcarrier $core_sources
lint output_path $(echo "$output_sources" | sed 's/reset_sync.sv//')

build() {
  name=$1
  shift
  files=""
  for file in "$@"; do files="$files $(source_path "$file")"; done
  echo "unit: building $name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/$name" -o "$name" \
      --top-module "$name" "$here/lint.vlt" $files "$here/$name.sv" > "$out/$name.build.log" 2>&1; then
    echo "unit: build of $name failed, see $out/$name.build.log"
    return 1
  fi
}

run() {
  name=$1
  test=$2
  log=$out/$name.$test.log
  if timeout 600 "$out/$name/$name" "+test=$test" > "$log" 2>&1 && grep -q "^PASS: $test" "$log" \
      && ! grep -q "^FAIL" "$log"; then
    echo "unit: $name $test passed"
    passed=$((passed + 1))
  else
    echo "unit: $name $test FAILED, see $log"
    grep "FAIL" "$log" | head -n 5
    failed=$((failed + 1))
  fi
}

if build tb_core_subcarrier $core_sources; then
  for test in $core_tests; do run tb_core_subcarrier "$test"; done
else
  failed=$((failed + 1))
fi

if build tb_output_path $output_sources; then
  for test in $output_tests; do run tb_output_path "$test"; done
else
  failed=$((failed + 1))
fi

if build tb_tick_pairing $output_sources; then run tb_tick_pairing tick_pairing; else failed=$((failed + 1)); fi

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
