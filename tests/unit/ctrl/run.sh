#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_ctrl}
here=$root/tests/unit/ctrl
mkdir -p "$build"

passed=0
failed=0

# build one bench from the sources in $2, run it for each seed
run_bench() {
  name=$1
  rtl=$2
  tag=$3
  common="$rtl/pme_pkg.sv $rtl/clock_gate.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv"
  gate=$here/ICGx1_ASAP7_75t_L.sv
  top=$name
  options=
  case $name in
    tb_stream) units="$rtl/pme_input.sv $rtl/pme_sequencer.sv $rtl/pme_out_buffer.sv" ;;
    tb_stream_one_lane)
      top=tb_stream
      options=-GLANES=1
      units="$rtl/pme_input.sv $rtl/pme_sequencer.sv $rtl/pme_out_buffer.sv $rtl/pme_lane.sv $rtl/fp_mul.sv
        $rtl/fp_add.sv $rtl/sram_256x64.sv $root/tests/unit/lane/fakeram_256x64.sv" ;;
    tb_handshake) units="$rtl/pme_reg_file.sv $rtl/pme_reg_port.sv" ;;
    tb_reset_skew)
      units="$rtl/pme_reg_file.sv"
      gate=$here/ICGx1_ASAP7_75t_L_skewed.sv
      ;;
  esac
  obj=$build/obj_${name}_$tag
  # X values (out-of-range reads among them) become seeded random values rather than 0, as in the other suites
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      --top-module "$top" $options \
      -Mdir "$obj" $common "$gate" $units "$here/$top.sv" >"$obj.build.log" 2>&1; then
    echo "$name ($tag): build failed, see $obj.build.log"
    return 1
  fi
  for seed in 1 2 3; do
    log=$obj.seed$seed.log
    timeout 300 "$obj/V$top" +verilator+seed+$seed >"$log" 2>&1
    if ! grep -q "^PASS $top" "$log" || grep -q FAIL "$log"; then
      echo "$name ($tag) seed $seed: failed"
      grep -m 5 FAIL "$log"
      return 1
    fi
  done
  echo "$name ($tag): passed"
  return 0
}

# run.sh broken: copies of rtl/ with known defects, each of which must fail its bench
if [ "${1:-}" = broken ]; then
  while IFS='#' read -r file edit bench; do
    [ -z "$file" ] && continue
    copy=$build/broken_$passed$failed
    rm -rf "$copy"
    cp -r "$root/rtl" "$copy"
    sed -i "$edit" "$copy/$file"
    if cmp -s "$root/rtl/$file" "$copy/$file"; then
      echo "defect not applied: $file $edit"
      failed=$((failed + 1))
    elif run_bench "$bench" "$copy" broken >/dev/null 2>&1; then
      echo "missed: $file $edit"
      failed=$((failed + 1))
    else
      echo "caught: $file $edit"
      passed=$((passed + 1))
    fi
  done <<'LIST'
pme_sequencer.sv#s/credits <= ALL_CREDITS;/credits <= ALL_CREDITS + 1'b1;/#tb_stream
pme_sequencer.sv#s/DRAIN_CYCLES = 4'd15/DRAIN_CYCLES = 4'd14/#tb_stream
pme_sequencer.sv#s/assign hold_next = share_ending;/assign hold_next = 1'b0;/#tb_stream
pme_sequencer.sv#s/stale_next = !count_good;/stale_next = stale;/#tb_stream
pme_sequencer.sv#s/| share_starting;/| 1'b0;/#tb_stream
pme_input.sv#s/assign count_last = remaining <= 12'd2;/assign count_last = remaining <= 12'd1;/#tb_stream
pme_input.sv#s/overrun <= (overrun | count_last) \& !in_last;/overrun <= 1'b0;/#tb_stream
pme_out_buffer.sv#s/assign push = beat_valid \& !(head_free \& queue_empty);/assign push = beat_valid \& !head_free;/#tb_stream
pme_input.sv#/g_one_lane/,$s/beat_valid <= accept;/beat_valid <= second_pending;/#tb_stream_one_lane
pme_lane.sv#s/assign scaled_re = u_scale_re.result;/assign scaled_re = mul_y[2];/#tb_stream_one_lane
pme_sequencer.sv#s/DRAIN_CYCLES = 4'd15 + DRAIN_WIDTH'(LANES == 1);/DRAIN_CYCLES = 4'd15;/#tb_stream_one_lane
pme_sequencer.sv#s/assign hold_next = share_ending | beat_accept;/assign hold_next = share_ending;/#tb_stream_one_lane
pme_reg_file.sv#s/    if (!request) begin/    if (!request | rst) begin/#tb_handshake
pme_reg_file.sv#s/2'd2: read_value = {{16{sum_word\[79\]}}/2'd2: read_value = {{16{1'b0}}/#tb_handshake
pme_reg_file.sv#s/access_addr\[6:2\] >= 5'd12 \&/access_addr[6:2] >= 5'd11 \&/#tb_handshake
pme_reg_port.sv#s/assign answer = acknowledge \& (state == REQUEST | state == RETRY);/assign answer = acknowledge \& state == RETRY;/#tb_handshake
pme_reg_port.sv#s/assign reg_ack = ack_q \& !rst;/assign reg_ack = ack_q;/#tb_handshake
pme_reg_file.sv#s/complete \& !abandoned \& !rst_q)/complete \& !abandoned \& !rst)/#tb_reset_skew
pme_reg_file.sv#s/assign write_done = complete \& access_write \& !rst_q;/assign write_done = complete \& access_write \& !rst;/#tb_reset_skew
pme_reg_file.sv#s/assign read_done = complete \& !access_write \& !rst_q;/assign read_done = complete \& !access_write \& !rst;/#tb_reset_skew
LIST
  echo "ctrl broken copies: $passed caught, $failed missed"
  [ "$failed" -eq 0 ]
  exit
fi

for bench in tb_stream tb_stream_one_lane tb_handshake tb_reset_skew; do
  if run_bench $bench "$root/rtl" rtl; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "ctrl: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
