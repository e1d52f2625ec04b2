#!/usr/bin/env bash
# Out-of-context synthesis and timing of single units
set -euo pipefail

out=${OUT:-build/ooc}
seed=${SEED:-1}
jobs=${JOBS:-3}
mkdir -p "$out"

if [ $# -eq 0 ]; then
  echo "ooc: no source files given" >&2
  exit 2
fi
export OOC_SOURCES="$*"
export OUT_DIR=$out SEED_VALUE=$seed

units=$(grep -vE '^[[:space:]]*(#|$)' flow/ooc.txt || true)
if [ -z "$units" ]; then
  echo "ooc: flow/ooc.txt lists no units"
  exit 1
fi

# Run one unit: synthesis, then nextpnr at its target
run_unit() {
  local unit=$1 target=$2
  local dir=$OUT_DIR/$unit
  mkdir -p "$dir"
  local blackboxes="" models=""
  for model in tests/tb/prims/*.v; do
    models="$models $model"
    for name in $(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' "$model"); do
      blackboxes="$blackboxes --blackboxed-module $name"
    done
  done
  if ! yosys -q -l "$dir/yosys.log" -p "
      read_slang $blackboxes --top $unit $models $OOC_SOURCES
      synth_ecp5 -top $unit -nowidelut
      write_json $dir/$unit.json" > /dev/null 2>&1; then
    echo "$unit $target synth-failed"
    return
  fi
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$dir/$unit.json" \
    --out-of-context --freq "$target" --placer static --seed "$SEED_VALUE" \
    --report "$dir/report.json" --timing-allow-fail --log "$dir/nextpnr.log" > /dev/null 2>&1 || {
    echo "$unit $target pnr-failed"
    return
  }
  python3 - "$dir/report.json" "$unit" "$target" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
fmax = report.get("fmax", {})
worst = min((values["achieved"] for values in fmax.values()), default=None)
print(sys.argv[2], sys.argv[3], "no-clock" if worst is None else f"{worst:.1f}")
PY
}
export -f run_unit

echo "ooc: $(echo "$units" | wc -l) units, seed $seed, $jobs at a time"
echo "$units" | xargs -P "$jobs" -L 1 bash -c 'run_unit "$0" "$1"' > "$out/results.txt"

# Compare each unit with its target
status=0
printf '%-24s %10s %12s\n' unit "target MHz" "achieved MHz" | tee "$out/summary.txt"
while read -r unit target achieved; do
  verdict=PASS
  case "$achieved" in
    *failed|no-clock) verdict=FAIL ;;
    *) awk -v a="$achieved" -v t="$target" 'BEGIN { exit !(a >= t) }' || verdict=FAIL ;;
  esac
  [ $verdict = PASS ] || status=1
  printf '%-24s %10s %12s  %s\n' "$unit" "$target" "$achieved" "$verdict" | tee -a "$out/summary.txt"
done < <(sort "$out/results.txt")
echo "ooc: nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq TARGET --placer static --seed $seed --timing-allow-fail" | tee -a "$out/summary.txt"
exit $status
