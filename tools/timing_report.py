#!/usr/bin/env python3
# nextpnr log and timing report check
import argparse
import csv
import json
import re
import sys


def clock_names(path):
    names = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            names[row["name"]] = row["clock"]
    return names


def normalize(net, names):
    """Map a nextpnr clock event or net to the project clock name."""
    net = re.sub(r"^(posedge|negedge)\s+", "", net)
    net = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return names.get(net, net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report")
    parser.add_argument("--crossings")
    parser.add_argument("--clocks", default="tools/clocks.csv")
    parser.add_argument("--command", required=True)
    parser.add_argument("--pack-only", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    # Check the device and mode of the recorded command
    try:
        words = open(args.command).read().split()
    except OSError as error:
        print(f"timing: cannot read {args.command}: {error}")
        return 1
    text = " ".join(words)
    for wanted in ("--85k", "--package CABGA554", "--speed 7"):
        if f" {wanted} " not in f" {text} ":
            failures.append(f"command: {wanted} missing from {text}")
    if ("--pack-only" in words) != args.pack_only:
        failures.append(f"command: --pack-only {'missing' if args.pack_only else 'present'} in {text}")
    for banned in ("--timing-allow-fail", "--ignore-loops", "--force"):
        if banned in words:
            failures.append(f"command: {banned} is not allowed")

    # Scan the log
    try:
        log = open(args.log, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        print(f"timing: cannot read {args.log}: {error}")
        return 1
    if not any("Program finished normally" in line for line in log):
        failures.append("nextpnr did not finish normally")
    for line in log:
        if line.startswith("Warning:") or line.startswith("ERROR:"):
            failures.append(f"nextpnr: {line.strip()}")
        if "placed PLL" in line:
            lines.append(line.replace("Info: ", "").strip())
    usage = [line.replace("Info: ", "").strip() for line in log
             if re.search(r"^Info:\s+(TRELLIS_IO|TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D|"
                          r"EHXPLLL|DCCA|IOLOGIC|SIOLOGIC|OSCG|USRMCLK):", line)]
    if not usage:
        failures.append("no utilisation table in the log")
    lines.extend(usage[-12:])

    if not args.pack_only:
        names = clock_names(args.clocks)

        # Read the report
        try:
            report = json.load(open(args.report))
            fmax = report["fmax"]
            paths = report["critical_paths"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"timing: cannot read report {args.report}: {error}")
            return 1

        # Every clock meets its constraint
        lines.append("")
        lines.append(f"{'clock':12s} {'target MHz':>10s} {'achieved MHz':>12s} {'slack ns':>9s}")
        for net, values in sorted(fmax.items()):
            clock = normalize(net, names)
            target = values["constraint"]
            achieved = values["achieved"]
            slack = 1000.0 / target - 1000.0 / achieved
            verdict = "" if achieved >= target else "  FAIL"
            lines.append(f"{clock:12s} {target:10.2f} {achieved:12.2f} {slack:9.3f}{verdict}")
            if achieved < target:
                failures.append(f"{clock}: {achieved:.2f} MHz against {target:.2f} MHz")
        for required in ("clk_rx", "clk_tx", "clk_core", "clk_sdr"):
            if required not in {normalize(net, names) for net in fmax}:
                failures.append(f"{required}: not in the timing report")

        # Every crossing is listed and within its bound
        bounds = {}
        with open(args.crossings, newline="") as handle:
            for row in csv.DictReader(handle):
                bounds[(row["from"], row["to"])] = (float(row["bound_ns"]), row["method"])
        lines.append("")
        lines.append(f"{'from':12s} {'to':12s} {'delay ns':>9s} {'bound ns':>9s}  method")
        for path in paths:
            source = normalize(path["from"], names)
            sink = normalize(path["to"], names)
            if source == sink or "<async>" in (source, sink):
                continue
            delay = sum(step["delay"] for step in path["path"])
            bound, method = bounds.get((source, sink), (None, "UNLISTED"))
            verdict = ""
            if bound is None:
                failures.append(f"crossing {source} -> {sink} is not listed in {args.crossings}")
                verdict = "  FAIL"
            elif delay > bound:
                failures.append(f"crossing {source} -> {sink}: {delay:.3f} ns over {bound:.3f} ns")
                verdict = "  FAIL"
            bound_text = "-" if bound is None else f"{bound:.3f}"
            lines.append(f"{source:12s} {sink:12s} {delay:9.3f} {bound_text:>9s}  {method}{verdict}")

        # Hold: nextpnr prints a count only when a hold path fails, and stops
        # with an error on it unless allowed to fail, so count both forms
        hold = [int(match.group(1)) for line in log
                for match in [re.search(r"(\d+) Hold/min time violations", line)] if match]
        hold_errors = [line for line in log if "Hold/min time violation for" in line]
        lines.append("")
        if hold or hold_errors:
            count = max(hold + [len(hold_errors)])
            failures.append(f"hold: {count} hold/min-delay violations")
            lines.append(f"hold: {count} violations  FAIL")
        else:
            lines.append("hold: no hold/min-delay violation reported by nextpnr")

    # Write and print the summary
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("timing: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
