#!/usr/bin/env bash
# Scan flush
#
# Usage: scripts/scan_flush.sh NETLIST CHAIN_REPORT BUILD_FOLDER
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/scan_flush.sh NETLIST CHAIN_REPORT BUILD_FOLDER"
  exit 2
fi
netlist=$1
report=$2
out=$3
mkdir -p "$out"
rm -f "$out/run.log" "$out/scan_flush.vvp"
start=$(date +%s)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

# Take the chain lengths from the stitch report
lengths=()
while read -r chain length; do
  lengths+=("+length$chain=$length")
  echo "chain $chain: $length flops in $report"
done < <(awk '$1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $1, $3 }' "$report")
if [ ${#lengths[@]} -ne 8 ]; then
  echo "SCAN FLUSH FAIL: $report lists ${#lengths[@]} chains, not 8"
  exit 1
fi

# Give flop and latch outputs 100 ps, so that a register behind a clock buffer still samples the old value in a
# zero-delay run. The kit's models have no delay at all.
echo "copying the cell models with register output delays"
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' "$cells/sg13g2_stdcell.v" \
  > "$out/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'buf #0.1 (Q' "$out/sg13g2_stdcell_delayed.v" || true)
if [ "$delayed" -lt 14 ]; then
  echo "SCAN FLUSH FAIL: only $delayed register outputs of the cell models got a delay"
  exit 1
fi

# Build and run the flush
echo "building the testbench on $netlist"
models=()
for macro in $macros; do
  models+=("$sram/verilog/$macro.v")
done
iverilog -g2012 -DFUNCTIONAL -o "$out/scan_flush.vvp" -s cmcu_scan_tb tests/scan/cmcu_scan_tb.v "$netlist" \
  "${models[@]}" "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$out/sg13g2_stdcell_delayed.v" \
  "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 || { grep -v "sorry: ifnone" "$out/build.log" | head -20; exit 1; }
echo "built in $(( $(date +%s) - start )) s, running"
vvp -n "$out/scan_flush.vvp" "${lengths[@]}" | tee "$out/run.log"
echo "scan flush took $(( $(date +%s) - start )) s"
grep -qx "SCAN FLUSH PASS" "$out/run.log"
