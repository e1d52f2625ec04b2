#!/usr/bin/env bash
# Packing, placement and routing for the LFE5U-85F-7 CABGA554
set -euo pipefail

mode=${1:?usage: flow/pnr.sh pack|route [seed]}
netlist=${NETLIST:-build/synth/sddmm.json}
lpf=${LPF:-constraints/sddmm.lpf}
floorplan=${FLOORPLAN:-flow/floorplan.py}
device=(--85k --package CABGA554 --speed 7)

if [ ! -f "$netlist" ]; then
  echo "pnr: netlist $netlist missing, run make synth first" >&2
  exit 2
fi

case "$mode" in
  pack)
    out=${OUT:-build/pack}
    mkdir -p "$out"
    echo "pack: $netlist with $lpf"
    command=(nextpnr-ecp5 "${device[@]}" --json "$netlist" --lpf "$lpf" --pack-only
      --log "$out/nextpnr.log")
    echo "${command[*]}" > "$out/command.txt"
    "${command[@]}" > /dev/null 2>&1 || {
      echo "pack: nextpnr failed, last lines of $out/nextpnr.log:"
      tail -20 "$out/nextpnr.log"
      exit 1
    }
    python3 tools/timing_report.py --log "$out/nextpnr.log" --command "$out/command.txt" \
      --pack-only --out "$out/summary.txt"
    ;;

  route)
    seed=${2:-$(cat flow/seed.txt)}
    out=${OUT:-build/pnr}/seed$seed
    mkdir -p "$out"
    echo "route: $netlist with $lpf, seed $seed"
    # Route with router1. On this design router2 stalls a few wires short of
    # a legal route and then turns back on every seed tried, while router1
    # finishes.
    command=(nextpnr-ecp5 "${device[@]}" --json "$netlist" --lpf "$lpf"
      --pre-place "$floorplan" --pre-place tools/capture_place.py
      --pre-route tools/capture_route.py --pre-route tools/placed_paths.py --post-route tools/io_dump.py --post-route tools/alu_arcs.py
      --placer static --router router1 --seed "$seed"
      --report "$out/report.json" --detailed-timing-report
      --textcfg "$out/sddmm.config" --write "$out/routed.json" --log "$out/nextpnr.log")
    echo "${command[*]}" > "$out/command.txt"
    rm -f "$out/placed_units.csv" "$out/placed.png" "$out/report.json" "$out/summary.txt" \
      "$out/sddmm.config" "$out/sddmm.bit" "$out/placed_paths.txt" "$out/nextpnr.out" \
      "$out/routed.json" "$out/io_dump.json" "$out/io_cells.txt" "$out/alu_arcs.json" "$out/alu_arcs.txt"
    status=0
    # placed_paths.py writes its estimate of the worst paths and the cells of
    # each tile by unit before routing, io_dump.py the I/O cells after it
    PLACED_PATHS_OUT="$out/placed_paths.txt" PLACED_UNITS_OUT="$out/placed_units.csv" \
      IO_DUMP_OUT="$out/io_dump.json" ALU_ARCS_OUT="$out/alu_arcs.json" \
      "${command[@]}" > "$out/nextpnr.out" 2>&1 || status=$?
    if [ -f "$out/placed_units.csv" ]; then
      python3 tools/placement_png.py --units "$out/placed_units.csv" "$out/placed.png"
    fi
    # nextpnr ends with an error when a clock misses its target, but it still
    # writes the routed configuration and the report; the timing check below
    # then lists the misses and fails. Any other error stops here.
    timing_only=no
    if [ $status -ne 0 ] && [ -f "$out/report.json" ] && [ -f "$out/sddmm.config" ] &&
       grep -q '^ERROR: Max frequency for clock' "$out/nextpnr.log" &&
       ! grep '^ERROR:' "$out/nextpnr.log" | grep -qv '^ERROR: Max frequency for clock'; then
      timing_only=yes
    fi
    if [ $status -ne 0 ] && [ $timing_only = no ]; then
      echo "route: nextpnr failed, last lines of $out/nextpnr.log:"
      tail -20 "$out/nextpnr.log"
      # the Python scripts report on standard error, which the log does not hold
      grep -E '^(floorplan|capture_place|capture_route|placed_paths|io_dump|alu_arcs):' "$out/nextpnr.out" || true
      exit 1
    fi
    echo "route: packing bitstream"
    ecppack --compress "$out/sddmm.config" "$out/sddmm.bit"
    echo "route: checking I/O cells"
    io_status=0
    python3 tools/io_cells.py --dump "$out/io_dump.json" --out "$out/io_cells.txt" || io_status=$?
    # nextpnr does not time the ALU54B, so its output arcs are checked apart
    echo "route: checking ALU54B output arcs"
    alus=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['design']['num_cells_by_type'].get('ALU54B', 0))" \
      "$(dirname "$netlist")/stat.json") || { echo "route: no ALU54B count in the synthesis statistics"; alus=""; io_status=1; }
    python3 tools/alu_arcs.py --dump "$out/alu_arcs.json" --out "$out/alu_arcs.txt" ${alus:+--expect "$alus"} || io_status=1
    python3 tools/timing_report.py --log "$out/nextpnr.log" --command "$out/command.txt" \
      --report "$out/report.json" --crossings flow/crossings.csv --out "$out/summary.txt"
    exit $io_status
    ;;

  *)
    echo "pnr: unknown mode $mode" >&2
    exit 2
    ;;
esac
