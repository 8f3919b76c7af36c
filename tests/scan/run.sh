#!/usr/bin/env bash
# usage: run.sh [check|selftest|all]
set -u -o pipefail

mode=${1:-all}
here=$(cd "$(dirname "$0")" && pwd)
odb=${SCAN_ODB:-build/flow/final.odb}
chains=${SCAN_CHAINS:-build/flow/reports/scan_chains.txt}
build=${SCAN_BUILD:-build/scan_sim}
timeout_s=${SCAN_TIMEOUT:-3600}
work=$build/$(basename "$odb" .odb)

case $mode in
  check|selftest|all) ;;
  *) echo "usage: $0 [check|selftest|all]"; exit 2 ;;
esac

mkdir -p "$work"
for input in "$odb" "$chains"; do
  if [ ! -f "$input" ]; then
    echo "scan: cannot run: missing $input"
    echo "scan: 9 chains, 0 flops, FAIL" > "$build/report.txt"
    exit 2
  fi
done
for tool in openroad iverilog vvp python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "scan: cannot run: no $tool"
    echo "scan: 9 chains, 0 flops, FAIL" > "$build/report.txt"
    exit 2
  fi
done

# netlist, cell models and chain lengths, each check in its own folder so
# that both can run at once
prepare() {
  local folder=$1
  mkdir -p "$folder"
  SCAN_ODB=$odb SCAN_NETLIST=$folder/pme_engine.v \
    openroad -no_init -exit -threads 4 "$here/write_netlist.tcl" > "$folder/write_netlist.log" 2>&1 \
    || { echo "scan: write_netlist failed, see $folder/write_netlist.log"; return 2; }
  python3 "$here/prepare.py" cells --build "$folder" || return 2
  python3 "$here/prepare.py" chains --build "$folder" --report "$chains" --netlist "$folder/pme_engine.v" \
    || return 2
}

# compile and shift one netlist; the log ends with the testbench's summary
simulate() {
  local folder=$1
  local netlist=$2
  iverilog -g2012 -o "$folder/scan.vvp" -s scan_shift_tb "$here/scan_shift_tb.sv" "$netlist" \
    "$folder/asap7_cells.v" "$folder/fakeram_256x64.v" tb/models/fakeram7_64x256.sv > "$folder/compile.log" 2>&1 \
    || { echo "scan: iverilog failed, see $folder/compile.log"; return 2; }
  timeout "$timeout_s" vvp -n "$folder/scan.vvp" $(cat "$folder/chains.args") > "$folder/simulation.log" 2>&1 \
    || { echo "scan: vvp ended with exit $?, see $folder/simulation.log"; return 2; }
  grep -E '^(chain [0-9]+: |scan: )' "$folder/simulation.log"
}

# the netlist must pass every chain
check_good() {
  local folder=$work/good
  local report=$build/report.txt
  local start=$SECONDS
  echo "scan: database $odb" > "$report"
  prepare "$folder" && simulate "$folder" "$folder/pme_engine.v" >> "$report"
  local status=$?
  cat "$report"
  echo "scan: shift simulation of $odb in $((SECONDS - start)) s"
  if [ $status -ne 0 ]; then
    echo "scan: 9 chains, 0 flops, FAIL" | tee -a "$report"
    return 2
  fi
  [ "$(grep -c '^chain .*, PASS$' "$report")" -eq 9 ] || return 1
  grep -qE '^scan: 9 chains, [0-9]+ flops, PASS$' "$report"
}

# a copy with two chains crossed must fail on exactly those chains
check_broken() {
  local folder=$work/broken
  local report=$build/selftest.txt
  local start=$SECONDS
  echo "scan: database $odb, chains crossed" > "$report"
  prepare "$folder" \
    && python3 "$here/prepare.py" break --build "$folder" --report "$chains" --netlist "$folder/pme_engine.v" \
         --output "$folder/broken.v" > "$folder/mutation.txt" \
    && simulate "$folder" "$folder/broken.v" >> "$report"
  local status=$?
  cat "$folder/mutation.txt" "$report"
  echo "scan: broken-chain simulation in $((SECONDS - start)) s"
  if [ $status -ne 0 ]; then
    return 2
  fi
  local expected
  expected=$(sed -n 's/^prepare: chain \([0-9]*\) flop .*/\1/p' "$folder/mutation.txt" | sort -u)
  local failed
  failed=$(sed -n 's/^chain \([0-9]*\): .*, FAIL$/\1/p' "$report" | sort -u)
  local passed
  passed=$(grep -c '^chain .*, PASS$' "$report")
  grep -qE '^scan: 9 chains, [0-9]+ flops, FAIL$' "$report" || return 1
  [ -n "$expected" ] && [ "$failed" = "$expected" ] || return 1
  [ $((passed + $(echo "$expected" | wc -l))) -eq 9 ]
}

good=0
broken=0
case $mode in
  check)
    check_good || good=$? ;;
  selftest)
    check_broken || broken=$? ;;
  all)
    check_broken > "$work/selftest.out" 2>&1 &
    broken_pid=$!
    check_good || good=$?
    wait $broken_pid || broken=$?
    cat "$work/selftest.out" ;;
esac

if [ $good -ne 0 ]; then
  echo "scan: FAIL, the netlist of $odb does not shift as stitched"
fi
if [ $broken -ne 0 ]; then
  echo "scan: selftest FAIL, the crossed chains were not caught"
fi
if [ $good -eq 0 ] && [ $broken -eq 0 ] && [ "$mode" != check ]; then
  echo "scan: selftest PASS, the crossed chains fail"
fi
[ $good -eq 0 ] && [ $broken -eq 0 ]
