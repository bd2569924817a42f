#!/usr/bin/env bash
# Four-state reset check
#
# Elaborates the RTL with Yosys into plain Verilog, which Icarus can read, and runs
# tests/fourstate/cmcu_fourstate_tb.v with the kit's SRAM and cell models, whose memories start unknown.
# Usage: scripts/fourstate.sh BUILD_FOLDER [PLUSARGS...]
set -euo pipefail

out=$1
shift
mkdir -p "$out"
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

# Elaborate the RTL without mapping it
echo "elaborating the RTL"
{
  echo "read_liberty -lib $lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  for macro in $macros; do
    echo "read_liberty -lib $sram/lib/${macro}_typ_1p20V_25C.lib"
  done
  echo "read_slang -top cmcu -I rtl $(ls rtl/*.sv | tr '\n' ' ')"
  echo "hierarchy -top cmcu"
  echo "proc"
  echo "chformal -remove"
  echo "opt_clean"
  echo "bwmuxmap"
  echo "write_verilog -noattr $out/cmcu_rtl.v"
} > "$out/elaborate.ys"
yosys -q -s "$out/elaborate.ys" -l "$out/elaborate.log" > /dev/null

# Build and run the four-state bench
echo "building the bench"
models=()
for macro in $macros; do
  models+=("$sram/verilog/$macro.v")
done
iverilog -g2012 -DFUNCTIONAL -o "$out/fourstate.vvp" -s cmcu_fourstate_tb tests/fourstate/cmcu_fourstate_tb.v \
  "$out/cmcu_rtl.v" "${models[@]}" "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  > "$out/build.log" 2>&1 || { grep -v "sorry: ifnone" "$out/build.log" | head -20; exit 1; }
echo "running three epochs"
vvp -n "$out/fourstate.vvp" "$@" | tee "$out/run.log"
tail -n 3 "$out/run.log" | grep -qx "FOURSTATE PASS"
