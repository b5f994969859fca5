#!/usr/bin/env python3
import argparse
import json
import re
import sys


def clock_name(edge):
    return re.sub(r"^(posedge|negedge) ", "", edge).replace("$glbnet$", "")


def load_bounds(path):
    bounds = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split(None, 3)
        if len(fields) < 3:
            sys.exit(f"timing_summary: unparsed line {number} of {path}")
        bounds.append((re.compile(fields[0] + "$"), re.compile(fields[1] + "$"), float(fields[2]),
                       fields[3] if len(fields) > 3 else ""))
    return bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--bounds", required=True, help="table of clock-crossing bounds")
    parser.add_argument("--name", default="")
    args = parser.parse_args()

    results = []

    def check(name, ok, detail=""):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {args.name} {name}{': ' + detail if detail else ''}")

    try:
        report = json.load(open(args.report))
        log = open(args.log).read()
    except (OSError, ValueError) as error:
        print(f"FAIL {args.name}: cannot read the reports: {error}")
        print("0 passed, 1 failed")
        return 1

    # Setup, per clock
    if not report.get("fmax"):
        check("fmax section present", False)
    for clock, figures in sorted(report.get("fmax", {}).items()):
        achieved, target = figures["achieved"], figures["constraint"]
        check(f"setup {clock_name(clock)}", achieved >= target, f"{achieved:.1f} MHz against {target:.1f} MHz")

    # Hold, from the log; nextpnr prints a count only when there are violations
    if not re.search(r"Info: Routing complete|Router2 time|Routing\.\.", log) or "Program finished normally" not in log:
        check("router finished", False)
    holds = re.findall(r"(\d+) Hold/min time violations", log)
    check("hold", not holds, f"{holds[-1]} violations" if holds else "no hold or min-delay violation reported")

    # Clock crossings, worst routed path of each pair against its bound
    bounds = load_bounds(args.bounds)
    for path in report.get("critical_paths", []):
        source, sink = clock_name(path["from"]), clock_name(path["to"])
        if source == sink:
            continue
        delay = sum(step["delay"] for step in path["path"])
        # nextpnr gives pins and asynchronous reset inputs the name <async>.
        # Those paths are no clock crossing and are judged against the
        # interface budgets, so they are listed here and not counted.
        if "<async>" in (source, sink):
            print(f"LISTED {args.name} pin or reset path {source} -> {sink}: {delay:.2f} ns, "
                  "not a clock crossing, see Derivations, External interface timing")
            continue
        match = [b for b in bounds if b[0].match(source) and b[1].match(sink)]
        if not match:
            check(f"crossing {source} -> {sink}", False, f"{delay:.2f} ns, no bound listed")
            continue
        limit = match[0][2]
        check(f"crossing {source} -> {sink}", delay <= limit, f"{delay:.2f} ns against {limit:.2f} ns")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
