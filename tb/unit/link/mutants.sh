#!/bin/bash
# Planted faults that the link unit tests must catch
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/link/mutants
mkdir -p "$out"

# name, file, perl substitution
mutants=(
  "loss_ahead|rtl/frame_tracker.sv|s/if \(sample_g.hit && late_if_hit\)/if (late_if_hit)/"
  "rotation_ahead|rtl/frame_tracker.sv|s/\(flag_lock\[9\] \|\| entry_lock\)/flag_lock[9]/"
  "first_pass|rtl/frame_tracker.sv|s/assign stored_e = metric_read_e & \{16\{!fresh_e\}\};/assign stored_e = metric_read_e;/"
  "candidate_level|rtl/frame_tracker.sv|s/candidate_level_b <= candidate_level\(config_in.lock_hits\);/candidate_level_b <= config_in.lock_hits;/g"
  "early_slot|rtl/frame_tracker.sv|s/marker_sample = window\[1\]; marker_slot = 2'd2;/marker_sample = window[1]; marker_slot = 2'd1;/"
  "relock_needs_miss|rtl/frame_tracker.sv|s/candidate_match_h && \(!locked \|\| last_miss\);/candidate_match_h \&\& (!locked || !last_miss);/"
  "crc_restart|rtl/frame_tracker.sv|s/close_ready \? crc_term :/close_ready ? crc4_symbol(crc, 4'd0) ^ crc_term :/"
  "gate_accept|rtl/frame_tracker.sv|s/\(gate_pending \|\| error_event\) && !accept;/(gate_pending || error_event);/"
  "id_distance|rtl/frame_tracker.sv|s/id_distance_d\[r\]\[k\] <= 4'd2;/id_distance_d[r][k] <= 4'd3;/"
  "loss_threshold|rtl/frame_tracker.sv|s/miss_limit <= 5'\(miss_run\) \+ 5'd1 >=/miss_limit <= 5'(miss_run) >=/"
  "hit_threshold|rtl/frame_tracker.sv|s/hit_norm_f\[r\] <= errors_e\[r\] <= /hit_norm_f[r] <= errors_e[r] < /"
  "tick_alignment|rtl/frame_tracker.sv|s/payload_quarter <= payload_index\[1:0\] == 2'd3;/payload_quarter <= payload_index[0] == 1'b1;/"
  "length_restart|rtl/frame_tracker.sv|s/        restart_b         <= 1'b1;\n//"
  "inverted_count|rtl/frame_tracker.sv|s/\(\{5\{candidate_select\[1\]\[r\]\}\} & count_inv_g\[r\]\)/({5{candidate_select[1][r]}} \& count_norm_g[r])/"
  "payload_end|rtl/frame_tracker.sv|s/payload_open    <= payload_index != payload_last;/payload_open    <= payload_index != payload_last + 13'd1;/"
  "candidate_step|rtl/frame_tracker.sv|s/candidate_mfc_h \+ 4'd1 : candidate_mfc_next \+ 4'd1;/candidate_mfc_h + 4'd1 : candidate_mfc_next;/"
  "loss_held|rtl/frame_tracker.sv|s/loss_waiting    <= report_busy && !info_locked;/loss_waiting    <= 1'b0;/"
  "count_syndrome|rtl/frame_tracker.sv|s/3'd7:    corrected\[3\] = count\[3\] \^ check\[3\];/3'd7:    corrected[2] = count[2] ^ check[3];/"
  "report_address|rtl/frame_tracker.sv|s/report.address  <= write_address;/report.address  <= write_address + 11'd1;/"
  "pointer_ahead|rtl/skew_buffer.sv|s/write_address \+ 11'd1\)/write_address + 11'd3)/"
  "active_registered|rtl/skew_buffer.sv|s/assign write_active = !write_reset_read;/always_ff \@(posedge read_clk) write_active <= !write_reset_read;/"
  "lane_wiring|rtl/link_subcarrier.sv|s/\.word          \(word\[k\]\)/.word          (word[3-k])/"
  "address_hold|rtl/link_subcarrier.sv|s/else     write_address <= write_address \+ 11'd1;/else     write_address <= write_address + 11'(write_word[0][4]);/"
  "successor_removed|rtl/frame_tracker.sv|s/ & next_(inv|norm)_f\)/)/g"
  "successor_undecoded|rtl/frame_tracker.sv|s/return !count\[4\] \|\| count\[3:0\] == expected;/return count[4] \&\& count[3:0] == expected;/"
  "generation_at_send|rtl/frame_tracker.sv|s/info_generation <= flag_generation\[10\];/info_generation <= generation_b;/"
  "generation_no_restart|rtl/frame_tracker.sv|s/ \|\| config_in.generation != generation_b;/;/"
  "hold_kept_at_reset|rtl/frame_tracker.sv|s/config_seen <= !rst && \(config_seen \|\| config_update\);/config_seen <= config_seen || config_update;/"
  "hold_without_set|rtl/frame_tracker.sv|s/config_seen <= !rst && \(config_seen \|\| config_update\);/config_seen <= !rst;/"
  "hold_subcarrier|rtl/frame_tracker.sv|s/config_seen <= !rst && \(config_seen \|\| config_update\);/config_seen <= config_seen || config_update;/"
)

# tracker mutants judged by the subcarrier testbench
subcarrier_mutants="hold_subcarrier"

# Cases that must fail for a mutant, beyond the run failing at all.
required_cases="
successor_removed successor_count successor_loss successor_slip other_length_512_on_768 other_length_768_on_512
successor_undecoded successor_count
generation_at_send generation_change
generation_no_restart generation_change
hold_kept_at_reset config_hold
hold_without_set config_hold
"

# Build one mutant and report whether its testbench failed.
run_mutant() {
  local spec=$1
  local name=${spec%%|*}
  local rest=${spec#*|}
  local file=${rest%%|*}
  local substitution=${rest#*|}
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp rtl/*.sv "$dir/"
  perl -0pi -e "$substitution" "$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then
    echo "$name: substitution did not apply"
    return 1
  fi
  local top sources
  if [ "$file" = rtl/skew_buffer.sv ]; then
    top=skew_buffer_tb
    sources="$dir/tineola_pkg.sv $dir/cdc_sync.sv $dir/reset_sync.sv $dir/skew_buffer.sv tb/unit/link/skew_buffer_tb.sv"
  elif [ "$file" = rtl/link_subcarrier.sv ] || [[ " $subcarrier_mutants " == *" $name "* ]]; then
    top=link_subcarrier_tb
    sources="tb/ecp5/DP16KD.v $dir/tineola_pkg.sv $dir/metric_ram.sv $dir/frame_tracker.sv $dir/link_subcarrier.sv tb/unit/link/link_subcarrier_tb.sv"
  else
    top=frame_tracker_tb
    sources="tb/ecp5/DP16KD.v $dir/tineola_pkg.sv $dir/metric_ram.sv $dir/frame_tracker.sv tb/unit/link/frame_tracker_tb.sv"
  fi
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $top -Mdir "$dir/obj" \
       $sources -o sim >"$dir/build.log" 2>&1; then
    echo "$name: does not build"
    return 1
  fi
  local status=0
  "$dir/obj/sim" >"$dir/run.log" 2>&1 || status=$?
  if [ $status = 0 ] && ! grep -q "^FAIL" "$dir/run.log"; then
    echo "$name: SURVIVED"
    return 1
  fi
  local required missed=""
  required=$(awk -v name="$name" '$1 == name { $1 = ""; print }' <<<"$required_cases")
  for case_name in $required; do
    grep -q "^FAIL $case_name:" "$dir/run.log" || missed="$missed $case_name"
  done
  if [ -n "$missed" ]; then
    echo "$name: NOT CAUGHT by$missed, $(grep -m1 -E "FAIL|Error" "$dir/run.log")"
    return 1
  fi
  echo "$name: caught, $(grep -m1 -E "FAIL|Error" "$dir/run.log")${required:+, failing$required}"
}
export -f run_mutant
export out required_cases subcarrier_mutants

# ONLY selects mutants by name, for a quick rerun
selected=()
for spec in "${mutants[@]}"; do
  case " ${ONLY:-${spec%%|*}} " in
    *" ${spec%%|*} "*) selected+=("$spec") ;;
  esac
done

echo "building ${#selected[@]} mutants, ${JOBS:-2} at a time"
printf '%s\0' "${selected[@]}" | xargs -0 -P "${JOBS:-2}" -I{} bash -c 'run_mutant "$@"' _ {} | tee $out/summary.txt
if grep -qE "SURVIVED|NOT CAUGHT|did not apply|does not build" $out/summary.txt; then
  echo "some mutants were not caught"
  exit 1
fi
echo "every mutant was caught"
