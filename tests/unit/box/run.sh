#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_box}
rtl=${RTL:-$root/rtl}
here=$root/tests/unit/box
mkdir -p "$build"

# run.sh broken: copies of rtl/ with known defects, each of which must fail the bench
if [ "${1:-}" = broken ]; then
  caught=0
  missed=0
  while IFS='#' read -r file edit; do
    [ -z "$file" ] && continue
    copy=$build/broken_$((caught + missed))
    rm -rf "$copy"
    cp -r "$root/rtl" "$copy"
    sed -i "$edit" "$copy/$file"
    if cmp -s "$root/rtl/$file" "$copy/$file"; then
      echo "defect not applied: $file $edit"
      missed=$((missed + 1))
    elif RTL=$copy BUILD=$copy/build sh "$here/run.sh" >"$copy.log" 2>&1; then
      echo "missed: $file $edit"
      missed=$((missed + 1))
    else
      echo "caught: $file $edit"
      grep -m 3 '^FAIL' "$copy.log"
      caught=$((caught + 1))
    fi
  done <<'LIST'
pme_box_loop.sv#s/table_read = row_update_both;/table_read = 1'b0;/
LIST
  echo "box broken copies: $caught caught, $missed missed"
  [ "$missed" -eq 0 ]
  exit
fi

# fp_exp and fp_recip are taken from rtl/ once they exist there
sources="$rtl/pme_pkg.sv $rtl/clock_gate.sv $rtl/fp_add.sv $rtl/sram_64x256.sv"
for unit in fp_exp fp_recip; do
  if [ -f "$rtl/$unit.sv" ]; then
    sources="$sources $rtl/$unit.sv"
  elif [ -f "$build/standin/$unit.sv" ]; then
    sources="$sources $build/standin/$unit.sv"
  else
    echo "box: 0 passed, 1 failed ($unit.sv not found)"
    exit 1
  fi
done
sources="$sources $rtl/pme_box_walk.sv $rtl/pme_box_loop.sv"
models="$root/tb/models/fakeram7_64x256.sv $root/tests/unit/ctrl/ICGx1_ASAP7_75t_L.sv"

if ! python3 "$here/box_check.py" script "$build/box.script"; then
  echo "box: 0 passed, 1 failed (script generation)"
  exit 1
fi

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module tb_box -Mdir "$build/obj_tb_box" \
    $sources $models $here/box_lane_model.sv $here/tb_box.sv $here/fp32.cpp \
    >"$build/tb_box.build.log" 2>&1; then
  echo "box: 0 passed, 1 failed (build, see $build/tb_box.build.log)"
  exit 1
fi

rm -f "$build/box.log"
if ! timeout 300 "$build/obj_tb_box/Vtb_box" +script="$build/box.script" +log="$build/box.log" \
    +verilator+seed+1 +verilator+rand+reset+2 >"$build/tb_box.run.log" 2>&1; then
  echo "box: 0 passed, 1 failed (simulation, see $build/tb_box.run.log)"
  exit 1
fi

python3 "$here/box_check.py" check "$build/box.log"
