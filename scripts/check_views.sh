#!/usr/bin/env bash
# Liberty views against the routed database
#
# Usage: scripts/check_views.sh VIEW_DIR CORNER..., from the repository's root, with BUILD_DIR set
set -uo pipefail

view_dir=$1
shift
reports=${BUILD_DIR:?BUILD_DIR is not set}/reports
logs=$BUILD_DIR/logs
mkdir -p "$reports" "$logs"
threads=${CHECK_THREADS:-2}
failed=()

# Measure each corner in a session of its own, then compare its view with it, read and in use
for corner in "$@"; do
  measured=$reports/check_views_$corner.txt
  log=$logs/check_views_$corner.log
  echo "measuring the database at the $corner corner"
  start=$(date +%s)
  rm -f "$measured"
  if ! CHECK_CORNER=$corner CHECK_OUT=$measured openroad -exit -no_init -threads "$threads" scripts/check_views.tcl \
    > "$log" 2>&1; then
    echo "openroad stopped at the $corner corner, see $log"
    tail -5 "$log"
    failed+=("$corner: openroad stopped")
    continue
  fi
  echo "$corner corner measured in $(( $(date +%s) - start )) s"

  # Load the view in OpenSTA under a top of its own, as the chip will
  view=$view_dir/cmcu_$corner.lib
  used=$reports/check_views_${corner}_used.txt
  rm -f "$used"
  if ! python3 scripts/check_views.py --wrapper "$view" "$reports/check_views_chip.v" ||
    ! VIEW_LIB=$view VIEW_NETLIST=$reports/check_views_chip.v USE_OUT=$used sta -exit scripts/view_top.tcl \
      > "$logs/check_views_${corner}_used.log" 2>&1; then
    echo "OpenSTA could not use the $corner view, see $logs/check_views_${corner}_used.log"
    failed+=("$corner: view not usable")
    continue
  fi
  if grep -v 'Warning 1212' "$logs/check_views_${corner}_used.log" | grep -q -i 'warning\|error'; then
    echo "OpenSTA warned on the $corner view:"
    grep -v 'Warning 1212' "$logs/check_views_${corner}_used.log" | grep -i 'warning\|error' | head -5
    failed+=("$corner: warnings in use")
  fi

  if ! python3 scripts/check_views.py "$view" "$measured" "$used" | tee "$reports/check_views_$corner.log"; then
    failed+=("$corner")
  fi
done

if ((${#failed[@]})); then
  echo "VIEWS CHECK FAIL: $(printf '%s, ' "${failed[@]}" | sed 's/, $//')"
  exit 1
fi
echo "VIEWS CHECK PASS: $*"
