#!/usr/bin/env bash
# Wire RC correlation of a routed build
#
# Usage: scripts/rc_correlation.sh RUN REPORT WORK, from the repository's root, with BUILD_DIR set to the run's build.
# RC_ROUTED_DB names the routed database (default final).
# WORK holds each session's tables and SPEFs. RC_THREADS sets the threads of each session, and RC_BUNDLED_METAL5 the
# Metal5 capacitance of the bundled variant in pF/um (the fit over the nets of the 200 worst paths of r07).
set -uo pipefail

run=$1
report=$2
work=$3
build=${BUILD_DIR:?BUILD_DIR is not set}
threads=${RC_THREADS:-4}
# The routed database and its SPEF prefix: final, or 10_detail_route for the same netlist as global routing's before
# the ECO stage adds cells (the worst paths of the routed view are timed again in the other views by name)
export RC_ROUTED_DB=${RC_ROUTED_DB:-final}
export RC_BUNDLED_METAL5=${RC_BUNDLED_METAL5:-0.211e-3}
mkdir -p "$work"
failed=()

# Time the extraction first, since the other views time its worst paths
for session in routed:platform global:platform steiner:platform placed:platform global:scaled global:metal5 \
  global:unscaled global:fitted global:bundled placed:fitted; do
  view=${session%:*}
  variant=${session#*:}
  out=$work/${view}_$variant
  log=$work/${view}_$variant.log
  rm -rf "$out"
  echo "$view view, wire RC $variant"
  start=$(date +%s)
  if ! RC_VIEW=$view RC_VARIANT=$variant RC_OUT=$out RC_ROUTED=$work/routed_platform \
    openroad -exit -no_init -threads "$threads" scripts/rc_correlation.tcl > "$log" 2>&1; then
    echo "openroad stopped, see $log"
    tail -5 "$log"
    failed+=("$view $variant")
    continue
  fi
  grep -E "^(wrote|timed) " "$log"
  echo "$view $variant done in $(( $(date +%s) - start )) s"
done
if ((${#failed[@]})); then
  echo "RC CORRELATION FAIL: $(printf '%s, ' "${failed[@]}" | sed 's/, $//')"
  exit 1
fi

# Join the sessions into the report
python3 scripts/rc_correlation.py --run "$run" --build "$build" --work "$work" --out "$report" --routed "$RC_ROUTED_DB"
