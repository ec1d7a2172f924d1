#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${RESET_X_OUT:-build/reset_x}
mkdir -p "$out"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "reset_x_check: PDK_ROOT is not set" >&2
  exit 2
fi
for tool in yosys iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_x_check: $tool is not installed" >&2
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
    echo "reset_x_check: missing kit file $file" >&2
    exit 2
  fi
done

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')

# a modified copy of rtl/ can stand in its place
if [ -n "${RTL_DIR:-}" ]; then
  rtl=("${rtl[@]/#rtl\//$RTL_DIR/}")
fi

# Icarus reads no concurrent assertions, so the synthesis front end elaborates the RTL to plain Verilog first, with
# the assertions left out and the kit cells and macros kept as instances
read_libraries=""
for library in "${libraries[@]}"; do
  read_libraries+="read_liberty -lib $library; "
done
yosys -q -l "$out/elaborate.log" -p "$read_libraries read_slang --ignore-assertions ${rtl[*]} --top $top; \
  hierarchy -top $top; proc; opt_clean; write_verilog -noattr $out/rtl_elaborated.v" > /dev/null 2>&1 || {
  grep -i "error" "$out/elaborate.log" >&2 || true
  echo "reset_x_check: the RTL does not elaborate" >&2
  exit 1
}

# FUNCTIONAL selects the macros' behavioural views; further arguments go to iverilog (for example -DSKIP_MAIN_RESET)
iverilog -g2012 -DFUNCTIONAL "$@" -s cps_reset_x_tb -o "$out/reset_x.vvp" \
  "$out/rtl_elaborated.v" tb/cps_reset_x_tb.sv "${models[@]}" > "$out/build.log" 2>&1 || {
  grep -v "sorry: ifnone\|Timing checks are not supported" "$out/build.log" >&2 || true
  echo "reset_x_check: the simulation does not build" >&2
  exit 1
}
vvp -n "$out/reset_x.vvp" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log"

if [ "$(grep -c '^RESET X PASS$' "$out/sim.log")" != 1 ] || grep -q '^RESET X FAIL' "$out/sim.log"; then
  echo "reset_x_check: FAIL" >&2
  exit 1
fi
echo "reset_x_check: PASS"
