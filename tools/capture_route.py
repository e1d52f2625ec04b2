# SDRAM capture routes locked before routing

import heapq
import os
import re
import sys

# nextpnr runs this file with __file__ set, so its helpers are found beside it
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from nextpnr_lists import items, pairs  # noqa: E402

# This script runs inside nextpnr after placement (--pre-route).
# tools/capture_place.py fixes each capture flip-flop next to its pad, but
# nothing times the route from an input pad, so router1 is free to detour it
# around congestion. One seed took a channel B route to 1.59 ns and spread
# the channel over 1.14 ns, past the 1.0 ns of the read-capture budget. Each
# route is therefore found here as the least-delay path of free wires, kept
# off the clock and global wires, and locked before routing starts.
PIN = re.compile(r"sdram_[ab]_dq\[\d+\]$")
AVOID = ("HPBX", "VPTX", "HPRX", "VPRX", "G_", "CLK", "DCC", "ECLK")

# Search bound in ns; a test sets it low to see the script fail
LIMIT = float(os.environ.get("CAPTURE_ROUTE_LIMIT", "3.0"))


def fail(message):
    sys.stderr.write("capture_route: " + message + "\n")
    raise SystemExit(1)


def delay(pip):
    return ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())


def shortest(source, sink, net):
    """Least-delay path of free wires from a pad to its flip-flop."""
    goal = str(sink)
    best = {str(source): 0.0}
    back = {}
    queue = [(0.0, 0, source)]
    count = 0
    while queue:
        cost, _, wire = heapq.heappop(queue)
        key = str(wire)
        if key == goal:
            break
        if cost > best.get(key, 1e9) or cost > LIMIT:
            continue
        for pip in items(ctx.getPipsDownhill(wire)):
            if not ctx.checkPipAvail(pip):
                continue
            target = ctx.getPipDstWire(pip)
            name = str(target)
            if name != goal and (not ctx.checkWireAvail(target) or any(part in name for part in AVOID)):
                continue
            step = cost + delay(pip)
            if step < best.get(name, 1e9):
                best[name] = step
                back[name] = pip
                count += 1
                heapq.heappush(queue, (step, count, target))
    if goal not in back:
        fail("no route within %.1f ns for %s" % (LIMIT, net.name))

    # walk back from the flip-flop
    path = []
    name = goal
    while name != str(source):
        pip = back[name]
        path.append(pip)
        name = str(ctx.getPipSrcWire(pip))
    return best[goal], list(reversed(path))


def main():
    routed = []
    for _, net in pairs(ctx.nets):
        driver = net.driver
        if driver is None or driver.cell is None or driver.cell.type != "TRELLIS_IO":
            continue
        ports = dict(pairs(driver.cell.ports))
        pad_net = ports["B"].net if "B" in ports else None
        if pad_net is None or not PIN.match(pad_net.name):
            continue
        users = list(items(net.users))
        if len(users) != 1 or users[0].cell.type != "TRELLIS_FF":
            fail("pad %s feeds %d cells, expected one flip-flop" % (pad_net.name, len(users)))

        # bind the path with the strength of the global router's routes
        source = ctx.getBelPinWire(driver.cell.bel, driver.port)
        sink = ctx.getBelPinWire(users[0].cell.bel, users[0].port)
        cost, path = shortest(source, sink, net)
        ctx.bindWire(source, net, STRENGTH_LOCKED)
        for pip in path:
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
        routed.append((pad_net.name, cost, len(path)))

    for pin, cost, steps in sorted(routed):
        sys.stderr.write("capture_route: %s %.3f ns over %d pips\n" % (pin, cost, steps))
    sys.stderr.write("capture_route: locked %d capture routes\n" % len(routed))


main()
