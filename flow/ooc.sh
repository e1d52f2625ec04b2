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

# Keep only the units named in UNITS, when it is set
if [ -n "${UNITS:-}" ]; then
  for name in $UNITS; do
    if ! echo "$units" | awk -v name="$name" '$1 == name { found = 1 } END { exit !found }'; then
      echo "ooc: $name is not listed in flow/ooc.txt" >&2
      exit 1
    fi
  done
  units=$(echo "$units" | awk -v names="$UNITS" 'BEGIN { split(names, list, " "); for (i in list) keep[list[i]] = 1 } $1 in keep')
fi

# Check that every unit and wrapper exists before any run starts
wrappers=(flow/ooc/*.sv)
[ -e "${wrappers[0]}" ] || wrappers=()
export OOC_WRAPPERS="${wrappers[*]}"
missing=0
while read -r unit _ wrapper; do
  if ! grep -qE "^[[:space:]]*module[[:space:]]+$unit\\b" $OOC_SOURCES; then
    echo "ooc: unit $unit has no module in the source files" >&2
    missing=1
  fi
  [ -n "$wrapper" ] || continue
  if ! grep -qE "^[[:space:]]*module[[:space:]]+$wrapper\\b" "flow/ooc/$wrapper.sv" 2>/dev/null; then
    echo "ooc: wrapper $wrapper of $unit needs flow/ooc/$wrapper.sv with module $wrapper" >&2
    missing=1
  elif ! grep -qE "^[[:space:]]*$unit\\b" "flow/ooc/$wrapper.sv"; then
    echo "ooc: wrapper $wrapper does not instantiate $unit" >&2
    missing=1
  fi
done <<< "$units"
[ $missing -eq 0 ] || exit 1

# Keep unit boundaries as flow/synth.sh does, so that a unit is optimized as
# in the full design and its cells are counted apart from its wrapper
keep=()
while read -r name _; do
  case "$name" in ''|'#'*) continue ;; esac
  keep+=("$name\$*")
done < flow/units.txt
export OOC_KEEP="${keep[*]}"

# Run one unit: synthesis of the unit or its wrapper, then nextpnr at its target
run_unit() {
  local unit=$1 target=$2 wrapper=${3:-}
  local top=${wrapper:-$unit}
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
      read_slang --best-effort-hierarchy $blackboxes --top $top $models $OOC_SOURCES $OOC_WRAPPERS
      hierarchy -check -top $top
      setattr -mod -set keep_hierarchy 1 $OOC_KEEP
      synth_ecp5 -top $top -nowidelut
      tee -q -o $dir/stat.json stat -json -top $top
      setattr -mod -unset keep_hierarchy *
      flatten
      opt_clean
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
  python3 - "$dir/report.json" "$dir/stat.json" "$unit" "$target" <<'PY' || echo "$unit $target report-failed"
import json, sys
report = json.load(open(sys.argv[1]))
fmax = report.get("fmax", {})
worst = min((values["achieved"] for values in fmax.values()), default=None)

# Count the unit's own cells, without the wrapper registers
modules = json.load(open(sys.argv[2]))["modules"]
unit = sys.argv[3]
def cells(name):
    counts = {}
    for kind, number in modules[name].get("num_cells_by_type", {}).items():
        if "\\" + kind in modules:
            for sub_kind, sub_number in cells("\\" + kind).items():
                counts[sub_kind] = counts.get(sub_kind, 0) + number * sub_number
        else:
            counts[kind] = counts.get(kind, 0) + number
    return counts
names = [name for name in modules if name[1:] == unit or name[1:].startswith(unit + "$")]
if len(names) != 1:
    sys.exit(f"ooc: {len(names)} modules named {unit} in the synthesis report")
counts = cells(names[0])

print(unit, sys.argv[4], "no-clock" if worst is None else f"{worst:.1f}",
      counts.get("LUT4", 0), counts.get("CCU2C", 0), counts.get("TRELLIS_FF", 0))
PY
}
export -f run_unit

echo "ooc: $(echo "$units" | wc -l) units, seed $seed, $jobs at a time"
echo "$units" | xargs -P "$jobs" -L 1 bash -c 'run_unit "$@"' run_unit > "$out/results.txt"

# Compare each unit with its target
status=0
printf '%-24s %10s %12s %7s %7s %7s\n' unit "target MHz" "achieved MHz" LUT4 CCU2C FF | tee "$out/summary.txt"
while read -r unit target achieved luts carries flops; do
  verdict=PASS
  case "$achieved" in
    *failed|no-clock) verdict=FAIL ;;
    *) awk -v a="$achieved" -v t="$target" 'BEGIN { exit !(a >= t) }' || verdict=FAIL ;;
  esac
  [ $verdict = PASS ] || status=1
  printf '%-24s %10s %12s %7s %7s %7s  %s\n' "$unit" "$target" "$achieved" "${luts:--}" "${carries:--}" "${flops:--}" $verdict \
    | tee -a "$out/summary.txt"
done < <(sort "$out/results.txt")

# Fail when a unit gave no result line at all
if [ "$(wc -l < "$out/results.txt")" -ne "$(echo "$units" | wc -l)" ]; then
  echo "ooc: $(wc -l < "$out/results.txt") result lines for $(echo "$units" | wc -l) units" | tee -a "$out/summary.txt"
  status=1
fi
echo "ooc: nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq TARGET --placer static --seed $seed --timing-allow-fail" | tee -a "$out/summary.txt"
exit $status
