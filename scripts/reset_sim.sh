#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
work=${WORK:-build/checks/reset_sim}
rm -rf "$work"
mkdir -p "$work"
fail() {
  echo "reset_sim: FAIL, $*"
  exit 1
}

for command in iverilog vvp python3; do
  command -v "$command" >/dev/null || fail "$command is not installed"
done
scripts/cell_models.sh "$work/models" || fail "no cell models"
sram=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$work/models/sg13g2_udp.v" "$work/models/sg13g2_stdcell.v")
for master in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  models+=("$sram/$master.v")
done
models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# RTL, or the netlist given
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "$netlist does not exist"
  sources=("$netlist")
  echo "reset_sim: netlist $netlist"
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("'"${DESIGN:-design.json}"'"))["files"]))')
  # a patch from tests/cases on a copy of the RTL
  if [ -n "${CHECK_CASE:-}" ]; then
    mkdir -p "$work/rtl"
    cp "${sources[@]}" "$work/rtl/"
    patch -s -d "$work" -p1 < "$CHECK_CASE" || fail "$CHECK_CASE does not apply"
    sources=("${sources[@]/#rtl/$work/rtl}")
    echo "reset_sim: RTL with $CHECK_CASE"
  else
    echo "reset_sim: RTL"
  fi
fi

# the bench names the design's top module
top=$(python3 -c 'import json; print(json.load(open("'"${DESIGN:-design.json}"'"))["top"])') || fail "no top in ${DESIGN:-design.json}"
sed "s/^  icecap_l1b dut (/  $top dut (/" scripts/reset_bench.sv > "$work/reset_bench.sv"
grep -q "^  $top dut (" "$work/reset_bench.sv" || fail "the bench does not instantiate $top"

timeout 600 iverilog -g2012 -o "$work/bench.vvp" -s reset_bench "$work/reset_bench.sv" "${sources[@]}" "${models[@]}" \
  > "$work/iverilog.log" 2>&1 || { grep -v 'sorry:' "$work/iverilog.log" | head -20; fail "Icarus could not build the bench"; }

status=0
timeout 1800 vvp -n "$work/bench.vvp" > "$work/vvp.log" 2>&1 || status=$?
grep '^reset_sim:' "$work/vvp.log" || true
[ "$status" -eq 0 ] || fail "vvp ended with status $status (124 is a timeout); see $work/vvp.log"
last=$(grep '^reset_sim:' "$work/vvp.log" | tail -1)
[ "$last" = "reset_sim: PASS" ] || exit 1
