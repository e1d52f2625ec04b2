# Routed ALU54B output arcs

import argparse
import json
import os
import sys
import traceback

# nextpnr runs this file with __file__ set, so its helpers are found beside it
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from nextpnr_lists import pairs  # noqa: E402

# nextpnr-ecp5 gives the ALU54B no timing, so no path from its R outputs is
# in the timing report. Inside nextpnr (--post-route, or --pre-route on a
# routed JSON loaded with --no-pack --no-place) this file writes every arc
# driven by an ALU54B, with its routed delay, to ALU_ARCS_OUT. Run as a
# program it checks that file against the budget below.
#
# The lane registers R straight into fabric flip-flops, so an arc's budget
# is the clk_core period less the ALU's clock-to-output, the clock skew and
# the setup time. No delay figure of the ALU54B is known, so its
# clock-to-output is taken as the slowest CLK0-to-P delay of a MULT18X18D
# with input registers in the speed-7 database (3.46 ns), which goes through
# a whole multiplier and not just an output register.
PERIOD_NS = 1000.0 / 75.0
CLOCK_TO_OUTPUT_NS = 3.46
SKEW_NS = 0.50
SETUP_NS = 0.10
BUDGET_NS = round(PERIOD_NS - CLOCK_TO_OUTPUT_NS - SKEW_NS - SETUP_NS, 2)


def dump(out):
    arcs = []
    alus = []
    for name, cell in ctx.cells:
        if cell.type == "ALU54B":
            alus.append(str(name))
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.type != "ALU54B":
            continue
        routed = len(pairs(net.wires)) > 0
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)) if routed else None
            arcs.append(dict(net=str(name), driver=str(driver.name), port=str(net.driver.port),
                             user=str(user.cell.name), user_port=str(user.port),
                             user_type=str(user.cell.type), delay=delay))
    with open(out, "w") as handle:
        json.dump(dict(alus=sorted(alus), arcs=arcs), handle, indent=0)
    print("alu_arcs: %d ALU54B, %d output arcs written to %s" % (len(alus), len(arcs), out))


def check(path, report, expect):
    lines = []
    failures = []
    try:
        data = json.loads(open(path).read())
    except (OSError, ValueError) as error:
        data = None
        failures.append("no readable arc dump %s (%s)" % (path, error))
    if data is not None:
        if "error" in data:
            failures.append("dump failed inside nextpnr: %s" % data["error"])
        alus = data.get("alus", [])
        arcs = data.get("arcs", [])
        if expect is not None and len(alus) != expect:
            failures.append("%d ALU54B in the design, expected %d" % (len(alus), expect))
        driving = {arc["driver"] for arc in arcs}
        for alu in alus:
            if alu not in driving:
                failures.append("%s drives no routed arc" % alu)
        for arc in arcs:
            if arc.get("delay") is None:
                failures.append("unrouted arc %s -> %s.%s" % (arc["net"], arc["user"], arc["user_port"]))
            elif arc["user_type"] != "TRELLIS_FF":
                failures.append("%s drives %s (%s), not a flip-flop" % (arc["net"], arc["user"], arc["user_type"]))
            elif arc["delay"] > BUDGET_NS:
                failures.append("%s -> %s.%s routed in %.3f ns, over %.2f ns"
                                % (arc["net"], arc["user"], arc["user_port"], arc["delay"], BUDGET_NS))
        timed = sorted((arc for arc in arcs if arc.get("delay") is not None), key=lambda arc: -arc["delay"])
        lines.append("ALU54B output arcs: %d from %d ALU54B, budget %.2f ns" % (len(arcs), len(alus), BUDGET_NS))
        for arc in timed[:5]:
            lines.append("  %.3f ns  %s -> %s.%s" % (arc["delay"], arc["net"], arc["user"], arc["user_port"]))
    for failure in failures:
        lines.append("FAIL " + failure)
    lines.append("alu_arcs: %s" % ("FAIL, %d failures" % len(failures) if failures else "pass"))
    text = "\n".join(lines) + "\n"
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if "ctx" in globals():
    OUT = os.environ.get("ALU_ARCS_OUT")
    if OUT:
        try:
            dump(OUT)
        except Exception:
            with open(OUT, "w") as handle:
                json.dump(dict(error=traceback.format_exc()), handle)
elif __name__ == "__main__":
    parser = argparse.ArgumentParser(description="check the routed ALU54B output arcs")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--out")
    parser.add_argument("--expect", type=int)
    options = parser.parse_args()
    sys.exit(check(options.dump, options.out, options.expect))
