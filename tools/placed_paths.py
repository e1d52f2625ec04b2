# Worst paths of a placed design, estimated before routing

import os
import sys
from collections import defaultdict

# nextpnr-ecp5 prints critical paths only after routing, so this script runs
# inside nextpnr on a placed design (--pre-route, or --run on a placed JSON
# with --no-pack --no-place --no-route) and writes its estimate to the file
# named by PLACED_PATHS_OUT, listing PLACED_PATHS_COUNT endpoints a clock.
# Net delays are nextpnr's own estimates for unrouted nets. The Python
# interface has no cell timing, so cell delays are the round figures below
# and the totals only show the structure of the worst paths.
OUT = os.environ.get("PLACED_PATHS_OUT")
# With PLACED_UNITS_OUT set, the cells of each tile are also counted by unit
# into that CSV file, for tools/placement_png.py --units.
UNITS_OUT = os.environ.get("PLACED_UNITS_OUT")
COUNT_SETTING = os.environ.get("PLACED_PATHS_COUNT", "40")

# Round cell figures in picoseconds (approximate ECP5 speed grade 7 values).
CLK_TO_Q = {"TRELLIS_FF": 400, "DP16KD": 4000, "MULT18X18D": 1500,
            "IOLOGIC": 500, "SIOLOGIC": 500, "TRELLIS_IO": 1000}
SETUP = 100
LUT = 300
CARRY_IN = 450
CARRY_CHAIN = 60
WIDE_MUX = 200
RAM_WRITE_PATH = 100
MULT_COMB = 4500


def pairs(mapping):
    """The (key, value) pairs of a nextpnr map (its iterator has no __iter__)."""
    result = []
    for key, value in mapping:
        result.append((key, value))
    return result


def fail(message):
    sys.stderr.write("placed_paths: " + message + "\n")
    if OUT:
        with open(OUT, "w") as handle:
            handle.write("placed_paths: FAILED: " + message + "\n")
    raise SystemExit(1)


def param(cell, name):
    for key, value in pairs(cell.params):
        if key == name:
            return str(value).strip()
    return ""


def location(cell):
    loc = ctx.getBelLocation(cell.bel)
    return loc.x, loc.y


NO_CLOCK = "(none)"
CLOCK_PORTS = ("CLK", "WCK", "CLKA", "CLKB", "ECLK", "CLKI", "CLKFB", "CLK0", "CLK1", "CLK2", "CLK3")


def clock_of(cell):
    for port in ("CLK", "CLKA", "CLKB", "WCK", "ECLK", "CLK0", "CLK1", "CLK2", "CLK3"):
        for key, info in pairs(cell.ports):
            if key == port and info.net is not None:
                return info.net.name
    return ""


def unit_of(cell_name, depth=int(os.environ.get("PLACED_PATHS_DEPTH", "3"))):
    parts = cell_name.split(".")
    keep = [part for part in parts[:-1] if not part.startswith("$")]
    return ".".join(keep[:depth]) if keep else "(top)"


def mult_registered(cell):
    inputs = param(cell, "REG_INPUTA_CLK") not in ("", "NONE")
    outputs = param(cell, "REG_OUTPUT_CLK") not in ("", "NONE")
    pipeline = param(cell, "REG_PIPELINE_CLK") not in ("", "NONE")
    return inputs, outputs or pipeline


def comb_arcs(cell, in_port, out_port):
    """Delay from in_port to out_port of a combinational cell, or None."""
    kind = cell.type
    if kind == "TRELLIS_COMB":
        mode = param(cell, "MODE")
        if in_port in ("WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE", "WCK"):
            return None
        if out_port == "OFX":
            return WIDE_MUX if in_port in ("M", "FXA", "FXB") else LUT + WIDE_MUX
        if mode == "CCU2":
            if in_port == "FCI":
                return CARRY_CHAIN if out_port == "FCO" else LUT
            return CARRY_IN
        if out_port == "FCO":
            return None
        return LUT
    if kind == "TRELLIS_RAMW":
        return RAM_WRITE_PATH
    if kind == "MULT18X18D":
        registered_in, registered_out = mult_registered(cell)
        if registered_in or registered_out:
            return None
        return MULT_COMB
    if kind in ("DCCA",):
        return None
    return None


def cell_is_comb(cell):
    kind = cell.type
    if kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        return True
    if kind == "MULT18X18D":
        registered_in, registered_out = mult_registered(cell)
        return not (registered_in or registered_out)
    return False


def write_units(cells):
    """Count the cells of each tile by unit (hierarchy down to two levels)."""
    counts = defaultdict(int)
    for name, cell in cells.items():
        x, y = location(cell)
        counts[(x, y, unit_of(name, 3 if name.startswith("u_engine.u_datapath.") else 2))] += 1
    with open(UNITS_OUT, "w") as handle:
        handle.write("x,y,unit,cells\n")
        for (x, y, unit), count in sorted(counts.items()):
            handle.write("%d,%d,%s,%d\n" % (x, y, unit, count))


def main():
    global COUNT
    if not COUNT_SETTING.isdigit() or int(COUNT_SETTING) < 1:
        fail("PLACED_PATHS_COUNT must be a positive number, not %r" % COUNT_SETTING)
    COUNT = int(COUNT_SETTING)
    cells = dict(pairs(ctx.cells))
    if not cells:
        fail("no cells loaded")
    unplaced = [name for name, cell in cells.items() if cell.bel is None]
    if unplaced:
        fail("%d cells are not placed, e.g. %s" % (len(unplaced), unplaced[0]))

    # Ports of every cell, split by direction (PortType: 0 in, 1 out, 2 inout).
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for name, cell in cells.items():
        for port, info in pairs(cell.ports):
            if info.net is None:
                continue
            direction = int(info.type)
            if direction == 0:
                inputs[name].append((port, info.net))
            elif direction == 1:
                outputs[name].append((port, info.net))

    # Net sinks with their estimated delays, skipping clock and constant nets.
    nets = dict(pairs(ctx.nets))
    sinks = {}
    for name, net in nets.items():
        if net.driver.cell is None:
            continue
        if name.startswith("$glbnet$") or name in ("$PACKER_GND", "$PACKER_VCC"):
            continue
        sink_list = []
        for user in net.users:
            if user.port in CLOCK_PORTS:
                continue
            sink_list.append((user.cell.name, user.port, ctx.getNetinfoRouteDelay(net, user)))
        sinks[name] = sink_list

    # Arrival at each (cell, input port) and at each comb cell output, kept
    # for each launch clock, by a longest-path search in topological order
    # over the combinational cells.
    arrival_in = defaultdict(dict)    # (cell, port) -> clock -> (time, source)
    arrival_out = defaultdict(dict)   # (cell, port) -> clock -> (time, input port)
    comb_inputs_left = {}
    for name, cell in cells.items():
        if cell_is_comb(cell):
            comb_inputs_left[name] = sum(
                1 for port, net in inputs[name]
                if net.driver.cell is not None and net.name in sinks)

    ready = []

    def drive(cell_name, port, net, times):
        # times is empty when the output has no timed arc; its sinks still count it
        for sink_cell, sink_port, delay in sinks.get(net.name, ()):
            slot = arrival_in[(sink_cell, sink_port)]
            for clock, time in times.items():
                arrive = time + delay
                if arrive > slot.get(clock, (-1,))[0]:
                    slot[clock] = (arrive, (cell_name, port, net.name, delay))
            if sink_cell in comb_inputs_left:
                comb_inputs_left[sink_cell] -= 1
                if comb_inputs_left[sink_cell] == 0:
                    ready.append(sink_cell)

    for name, cell in cells.items():
        if cell_is_comb(cell):
            continue
        launch = clock_of(cell) or NO_CLOCK
        for port, net in outputs[name]:
            start = CLK_TO_Q.get(cell.type, 500)
            arrival_out[(name, port)][launch] = (start, None)
            drive(name, port, net, {launch: start})

    # comb cells with no driven inputs (constants) start at zero
    for name, left in list(comb_inputs_left.items()):
        if left == 0:
            ready.append(name)

    done = set()
    while ready:
        name = ready.pop()
        if name in done:
            continue
        done.add(name)
        cell = cells[name]
        for out_port, net in outputs[name]:
            best = {}
            for in_port, _ in inputs[name]:
                delay = comb_arcs(cell, in_port, out_port)
                if delay is None:
                    continue
                for clock, (time, _) in arrival_in.get((name, in_port), {}).items():
                    if time + delay > best.get(clock, (-1,))[0]:
                        best[clock] = (time + delay, in_port)
            arrival_out[(name, out_port)] = best
            drive(name, out_port, net, {clock: time for clock, (time, _) in best.items()})

    loops = [name for name, left in comb_inputs_left.items() if left > 0 and name not in done]

    # Endpoints: inputs of sequential cells and write ports of RAM cells. A
    # path counts for its clock when it is launched and captured on that
    # clock; paths from I/O cells or another clock are listed apart.
    same_clock = defaultdict(list)
    other = []
    endpoint_count = 0
    for (cell_name, port), by_clock in arrival_in.items():
        cell = cells[cell_name]
        if not by_clock:
            continue
        if cell_is_comb(cell) and not (cell.type == "TRELLIS_COMB" and port in
                                        ("WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE")):
            continue
        endpoint_count += 1
        capture = clock_of(cell) or NO_CLOCK
        worst_other = None
        for launch, (time, _) in by_clock.items():
            entry = (time + SETUP, cell_name, port, launch)
            if launch == capture and capture != NO_CLOCK:
                same_clock[capture].append(entry)
            elif worst_other is None or entry > worst_other:
                worst_other = entry
        if worst_other is not None:
            other.append(worst_other)
    if not endpoint_count:
        fail("no endpoints found")

    def trace(cell_name, port, clock):
        steps = []
        key = (cell_name, port)
        while True:
            entry = arrival_in.get(key, {}).get(clock)
            if entry is None:
                break
            source_cell, source_port, net_name, delay = entry[1]
            steps.append((key[0], key[1], net_name, delay))
            came_from = arrival_out[(source_cell, source_port)][clock][1]
            if came_from is None:
                steps.append((source_cell, source_port, None, 0))
                break
            key = (source_cell, came_from)
        steps.reverse()
        return steps

    def path_line(time, cell_name, port, launch):
        steps = trace(cell_name, port, launch)
        start_cell = steps[0][0] if steps else cell_name
        x0, y0 = location(cells[start_cell])
        x1, y1 = location(cells[cell_name])
        return ("%.2f ns  %s (%s, X%d/Y%d) -> %s.%s (X%d/Y%d), %d steps, start clock %s"
                % (time / 1000.0, start_cell, cells[start_cell].type, x0, y0,
                   cell_name, port, x1, y1, len(steps), launch))

    lines = []
    lines.append("Estimated worst paths after placement (nextpnr net estimates, "
                 "round cell delays; not a timing result)")
    lines.append("cells %d, nets %d, endpoints %d, combinational cells not reached %d"
                 % (len(cells), len(nets), endpoint_count, len(loops)))
    for clock in sorted(same_clock, key=lambda c: -max(same_clock[c])[0]):
        entries = sorted(same_clock[clock], reverse=True)
        lines.append("")
        lines.append("== capture clock %s: worst %.2f ns (%.1f MHz), %d endpoints"
                     % (clock, entries[0][0] / 1000.0, 1e6 / entries[0][0], len(entries)))
        for entry in entries[:COUNT]:
            lines.append(path_line(*entry))

        # the worst path for each pair of units, to see every kind of path
        pairs_seen = {}
        for time, cell_name, port, launch in entries:
            steps = trace(cell_name, port, launch)
            start_cell = steps[0][0] if steps else cell_name
            key = (unit_of(start_cell), unit_of(cell_name))
            if key not in pairs_seen:
                pairs_seen[key] = (time, start_cell, cell_name, port, len(steps))
        lines.append("  worst path for each pair of units (start unit -> end unit):")
        for key, (time, start_cell, cell_name, port, count) in sorted(
                pairs_seen.items(), key=lambda item: -item[1][0])[:COUNT]:
            lines.append("  %.2f ns  %s -> %s  (%s -> %s.%s, %d steps)"
                         % (time / 1000.0, key[0], key[1], start_cell, cell_name, port, count))
        time, cell_name, port, launch = entries[0]
        lines.append("  worst path in full:")
        for step_cell, step_port, net_name, delay in trace(cell_name, port, launch):
            x, y = location(cells[step_cell])
            lines.append("    %-8s X%3d/Y%2d %s.%s%s" % (
                "%.2f" % (delay / 1000.0) if net_name else "start", x, y, step_cell, step_port,
                "  via " + net_name if net_name else ""))
    if other:
        entries = sorted(other, reverse=True)
        lines.append("")
        lines.append("== from I/O cells or another clock: worst %.2f ns, %d endpoints"
                     % (entries[0][0] / 1000.0, len(entries)))
        for entry in entries[:COUNT]:
            lines.append(path_line(*entry))
    if UNITS_OUT:
        write_units(cells)
    text = "\n".join(lines) + "\n"
    if OUT:
        with open(OUT, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail("%s: %s" % (type(error).__name__, error))
