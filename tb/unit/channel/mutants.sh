#!/bin/sh
# Builds the bench on copies of the RTL with one line broken each and
# expects every copy to fail. The sources are never touched.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
top=${BUILD:-$root/build/channel}
build=$top/mutants
bench=$(cd "$(dirname "$0")" && pwd)
survivors=0

mutate() {
  name=$1 file=$2 from=$3 to=$4
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/channel/*.sv "$dir/rtl/"
  if ! grep -qF -- "$from" "$dir/rtl/$file"; then
    echo "$name: line not found in $file"
    survivors=$((survivors + 1))
    return
  fi
  python3 - "$dir/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  if ! verilator --cc --exe --build -j 2 -O1 --top-module channel_proc -Mdir "$dir/obj" -o channel_tb \
      -CFLAGS "-std=c++17 -O1 -I$root/model/include" "$root/flow/lint.vlt" "$root/rtl/dpp_pkg.sv" \
      "$dir"/rtl/*.sv "$bench/channel_tb.cpp" "$top/model/libdppmodel.a" > "$dir/build.log" 2>&1; then
    echo "$name: does not build"
    survivors=$((survivors + 1))
    return
  fi
  if "$dir/obj/channel_tb" --quick > "$dir/run.log" 2>&1; then
    echo "$name: survived"
    survivors=$((survivors + 1))
  else
    echo "$name: caught ($(tail -1 "$dir/run.log"))"
  fi
}

mutate reset_window channel_proc.sv "assign ramp_window_now   = ramp ? peak_plus_two :" "assign ramp_window_now   = ramp ? peak_plus_two - 11'd1 :"
mutate gain_shift channel_energy.sv "22'(product >>> 14)" "22'(product >>> 13)"
mutate horizon_bound channel_proc.sv "bound_offset <= commit_go_wait ? 11'd2 : peak_plus_two;" "bound_offset <= commit_go_wait ? 11'd2 : 11'd0;"
mutate pile_gap channel_proc.sv "<= {2'b0, cfg.pileup_len};" "< {2'b0, cfg.pileup_len};"
mutate fine_bit channel_proc.sv "if (alloc_stage[3]) fine <= {fine_bits, fine_bit};" "if (alloc_stage[3]) fine <= {fine_bits, 1'b0};"
mutate start_zero channel_filters.sv "assign diff_tap_valid = since_32 || fast_d2 <= since_now[4:0];" "assign diff_tap_valid = 1'b1;"
mutate tap_zero channel_filters.sv "assign port_a_zero = !ce_q && !s1_mask2;" "assign port_a_zero = 1'b0;"
mutate map_lag channel_filters.sv "peak_less    <= peak_delay - 10'd2;" "peak_less    <= peak_delay - 10'd1;"
mutate baseline_low channel_proc.sv "delta_high[15:0] | delta_low}" "delta_high[15:0]}"
mutate head_flags channel_derand.sv "read_data[34], read_data[35]" "read_data[35], read_data[34]"
mutate event_wrap channel_proc.sv "if (commit_ptr[8] && !commit_next[8])" "if (1'b0)"
mutate arming channel_proc.sv "armed         <= !trigger && (armed_now || f_arm_below);" "armed         <= !trigger;"
mutate held_unpaid channel_proc.sv "13'(held_count) + 13'd1" "13'd1"
mutate held_above channel_proc.sv "!f_arm_prev_below && f_prev_below" "!f_arm_prev_below"
mutate held_kept channel_proc.sv "held_count + 12'(held_count != 12'hfff) : 12'd0;" "held_count + 12'(held_count != 12'hfff) : held_count;"
mutate held_wrap channel_proc.sv "12'(held_count != 12'hfff)" "12'd1"

echo "$survivors mutants survived"
[ "$survivors" -eq 0 ]
