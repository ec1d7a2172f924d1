#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${RESET_CROSSING_OUT:-build/reset_crossing}
mkdir -p "$out"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "reset_crossing_check: PDK_ROOT is not set" >&2
  exit 2
fi
for tool in yosys iverilog vvp python3 awk timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_crossing_check: $tool is not installed" >&2
    exit 2
  fi
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
)
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${libraries[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "reset_crossing_check: missing kit file $file" >&2
    exit 2
  fi
done

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')

# a modified copy of rtl/ can stand in its place
if [ -n "${RTL_DIR:-}" ]; then
  rtl=("${rtl[@]/#rtl\//$RTL_DIR/}")
fi

# Icarus reads no concurrent assertions, so the synthesis front end elaborates the RTL first. read_slang flattens the
# hierarchy into one module whose register names keep their instance path (u_config_ring.state), and proc keeps each
# flop as a clocked process with its asynchronous reset, so the event order of the RTL is preserved.
read_libraries=""
for library in "${libraries[@]}"; do
  read_libraries+="read_liberty -lib $library; "
done
yosys -q -l "$out/elaborate.log" -p "$read_libraries read_slang --ignore-assertions ${rtl[*]} --top $top; \
  hierarchy -top $top; proc; opt_clean; write_verilog -noattr $out/rtl_elaborated.v" > /dev/null 2>&1 || {
  grep -i "error" "$out/elaborate.log" >&2 || true
  echo "reset_crossing_check: the RTL does not elaborate" >&2
  exit 1
}

# every register that the testbench watches must still be a register of the elaborated netlist
missing=0
while read -r name; do
  if ! register="\\$name" awk '$1 == "reg" && ($2 == ENVIRON["register"] || $3 == ENVIRON["register"]) { found = 1 }
      END { exit !found }' "$out/rtl_elaborated.v"; then
    echo "reset_crossing_check: no register $name in the elaborated netlist" >&2
    missing=1
  fi
done < <(grep -oE 'dut\.\\[^ ]+' tb/cps_reset_crossing_tb.sv | sed 's/^dut\.\\//' | sort -u)
if [ "$missing" != 0 ]; then
  exit 1
fi

iverilog -g2012 -DFUNCTIONAL -s cps_reset_crossing_tb -o "$out/reset_crossing.vvp" \
  "$out/rtl_elaborated.v" tb/cps_reset_crossing_tb.sv "${models[@]}" > "$out/build.log" 2>&1 || {
  grep -v "sorry: ifnone\|Timing checks are not supported" "$out/build.log" >&2 || true
  echo "reset_crossing_check: the simulation does not build" >&2
  exit 1
}
status=0
timeout 120 vvp -n "$out/reset_crossing.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" = 124 ]; then
  echo "reset_crossing_check: the simulation timed out after 120 s" >&2
  exit 1
fi

if [ "$(grep -c '^reset_crossing: ' "$out/sim.log")" != 1 ]; then
  echo "reset_crossing_check: no single summary line in the simulation log" >&2
  exit 1
fi
if ! grep -q '^reset_crossing: PASS$' "$out/sim.log"; then
  exit 1
fi
