#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_OUT:-$root/build/scan}
time_limit=${SCAN_TIME_LIMIT:-900}
flow_netlist=$root/build/flow/results/ihp-sg13g2/cps_splitter/base/6_final.v
chains=9

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST [STITCH_LOG] | self-test" >&2
  exit 2
fi

# self-test
# Each case in tests/cases damages a copy of the routed netlist. The check must reject every copy with exactly one
# failing chain, so that a simulation that fails as a whole does not count as a rejection.
if [ "$1" = "self-test" ]; then
  netlist=${SCAN_NETLIST:-$flow_netlist}
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  stitch_log=$(dirname "$netlist" | sed 's#/results/#/logs/#')/3_3_place_gp.log
  [ -f "$stitch_log" ] || fail "missing stitch log $stitch_log"
  mkdir -p "$out/self_test"
  damages=(scan_broken_chain.sed scan_unknown_input.sed scan_skipped_flop.py)
  pids=()
  for damage in "${damages[@]}"; do
    work=$out/self_test/$(basename "${damage%.*}")
    rm -rf "$work"
    mkdir -p "$work"
    case $damage in
      *.sed) sed -f "$root/tests/cases/$damage" "$netlist" > "$work/netlist.v" || fail "$damage does not apply" ;;
      *.py) python3 "$root/tests/cases/$damage" "$netlist" "$work/netlist.v" || fail "$damage does not apply" ;;
    esac
    cmp -s "$netlist" "$work/netlist.v" && fail "$damage leaves the netlist unchanged"
    SCAN_OUT=$work "$root/scripts/scan_shift.sh" "$work/netlist.v" "$stitch_log" > "$work/check.log" 2>&1 &
    pids+=($!)
  done

  failures=0
  for index in "${!damages[@]}"; do
    damage=${damages[$index]}
    work=$out/self_test/$(basename "${damage%.*}")
    if wait "${pids[$index]}"; then
      echo "scan_shift: self-test FAIL: the check accepts tests/cases/$damage"
      failures=$((failures + 1))
      continue
    fi
    grep "^FAIL chain" "$work/check.log"
    failed=$(grep -c "^FAIL chain" "$work/check.log")
    passed=$(grep -c "^PASS chain" "$work/check.log")
    if [ "$failed" -eq 1 ] && [ "$passed" -eq $((chains - 1)) ]; then
      echo "scan_shift: self-test PASS: tests/cases/$damage is rejected on one chain"
    else
      echo "scan_shift: self-test FAIL: tests/cases/$damage gives $failed failing and $passed passing chains, expected 1 and $((chains - 1))"
      tail -5 "$work/check.log"
      failures=$((failures + 1))
    fi
  done
  if [ "$failures" -ne 0 ]; then
    echo "scan_shift: self-test FAIL: $failures of ${#damages[@]} damaged netlists not rejected as expected"
    exit 1
  fi
  echo "scan_shift: self-test PASS: ${#damages[@]} damaged netlists rejected"
  exit 0
fi

# tools and kit
netlist=$1
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_model=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$cell_model" "${models[@]}"; do
  [ -f "$file" ] || fail "missing kit file $file"
done

# expected lengths
# They come from the flop counts that the flow printed when it stitched the chains, not from the netlist under test,
# so that a chain shortened, lengthened or swapped later in the flow shows up as a wrong length.
stitch_log=${2:-$(dirname "$netlist" | sed 's#/results/#/logs/#')/3_3_place_gp.log}
[ -f "$stitch_log" ] || fail "missing stitch log $stitch_log"
lengths=()
for ((chain = 0; chain < chains; chain++)); do
  length=$(sed -n "s/.*FLW-0954\] scan chain $chain: \([0-9]*\) flops.*/\1/p" "$stitch_log" | tail -1)
  [ -n "$length" ] || fail "no length for chain $chain in $stitch_log"
  lengths+=("+scan_length$chain=$length")
done
echo "scan_shift: lengths from $stitch_log: ${lengths[*]//+scan_length/}"

# simulation netlist
# The kit models have no delays, so a flop behind a deeper clock tree branch would take the new value of its scan
# neighbour. Every flop and latch is wrapped with a 0.1 ns output delay, which keeps every capture ahead of it.
mkdir -p "$out"
python3 "$root/scripts/scan_delay_cells.py" "$cell_model" "$netlist" "$out/netlist.v" "$out/delayed_cells.v" \
  || fail "the netlist cannot be prepared"

# FUNCTIONAL selects the macros' behavioural views
iverilog -g2012 -DFUNCTIONAL -s cps_scan_shift_tb -o "$out/scan_shift.vvp" "$out/netlist.v" "$out/delayed_cells.v" \
  "$root/tb/cps_scan_shift_tb.sv" "$cell_model" "${models[@]}" > "$out/build.log" 2>&1 || {
  grep -v "sorry: ifnone\|Timing checks are not supported" "$out/build.log" | head -20
  fail "the simulation does not build"
}

start=$(date +%s)
timeout "$time_limit" vvp -n "$out/scan_shift.vvp" "${lengths[@]}" > "$out/sim.log" 2>&1
status=$?
echo "scan_shift: simulation took $(( $(date +%s) - start )) s"
grep -E "^(PASS|FAIL|SCAN SHIFT|scan shift)" "$out/sim.log"
[ "$status" -ne 124 ] || fail "the simulation ran past $time_limit s"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"

# verdict
failures=0
for ((chain = 0; chain < chains; chain++)); do
  if ! grep -q "^PASS chain $chain: " "$out/sim.log"; then
    grep -q "^FAIL chain $chain: " "$out/sim.log" || echo "FAIL chain $chain: no result"
    failures=$((failures + 1))
  fi
done
grep -q "^SCAN SHIFT PASS$" "$out/sim.log" || failures=$((failures + 1))
[ "$failures" -eq 0 ] || fail "$netlist"
echo "scan_shift: PASS: $netlist"
