#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

export DATABASE=${1:?usage: clock_skew.sh DATABASE}
export WORK=${WORK:-build/checks/clock_skew}
if [ ! -f "$DATABASE" ]; then
  echo "clock_skew: FAIL, $DATABASE does not exist"
  exit 1
fi
mkdir -p "$WORK"
rm -f "$WORK"/*.log "$WORK"/*.status

# every mode at both corners, three sessions at a time
runs=()
for mode in func_640 func_320 scan_shift; do
  for corner in slow fast; do
    runs+=("${mode}_$corner")
    (
      status=0
      MODE=$mode CORNER=$corner timeout 1800 openroad -no_splash -exit scripts/clock_skew.tcl \
        > "$WORK/${mode}_$corner.log" 2>&1 || status=$?
      echo "$status" > "$WORK/${mode}_$corner.status"
    ) &
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
      wait -n || true
    done
  done
done
wait

echo "clock_skew: $DATABASE"
grep -h -m1 '^mode ' "$WORK"/*.log | head -1 || true
failed=0
for run in "${runs[@]}"; do
  log=$WORK/$run.log
  grep -E '^(func_|scan_)' "$log" || true
  grep -E '^(  earliest|problem:|sram )' "$log" || true
  status=$(cat "$WORK/$run.status" 2>/dev/null || echo missing)
  if [ "$status" != 0 ] || ! grep -q -E "^clock_skew .*: (PASS|ESTIMATE)$" "$log"; then
    grep -q "^clock_skew .*: FAIL$" "$log" || tail -5 "$log"
    echo "clock_skew: $run failed (status $status), see $log"
    failed=$((failed + 1))
  fi
done
grep -h -E '^(parasitics|widest clock net):' "$WORK"/*.log | sort -u || true
if [ "$failed" -ne 0 ]; then
  echo "clock_skew: FAIL, $failed of ${#runs[@]} mode and corner runs"
  exit 1
fi
if grep -q -h "^parasitics: placement estimate" "$WORK"/*.log; then
  echo "clock_skew: ESTIMATE, ${#runs[@]} mode and corner runs with placement parasitics; the limits are judged after routing"
else
  echo "clock_skew: PASS, ${#runs[@]} mode and corner runs"
fi
