#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
LVDS_BANKS = {2, 3, 6, 7}
VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}

results = []


def check(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} constraints: {name}{': ' + detail if detail and not ok else ''}")


def parse_lpf(text):
    sites, iobufs = {}, {}
    duplicates, settings = [], []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)"\s+SITE "([^"]+)";', line)
        if match:
            if match.group(1) in sites:
                duplicates.append(match.group(1))
            sites[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"\s+(.*);', line)
        if match:
            if match.group(1) in iobufs:
                duplicates.append(match.group(1))
            iobufs[match.group(1)] = dict(a.split("=", 1) for a in match.group(2).split())
            continue
        if re.fullmatch(r'(FREQUENCY PORT "[^"]+"\s+[0-9.]+ MHz|SYSCONFIG .*|BLOCK \w+);', line):
            settings.append(" ".join(line.split()))
            continue
        sys.exit(f"check_constraints: unparsed line {number}: {raw}")
    return sites, iobufs, duplicates, settings


def netlist_ports(path):
    module = json.load(open(path))["modules"]["tmb_top"]
    ports = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1 and not name.endswith("]"):
            ports.append(name)
        else:
            ports.extend(f"{name}[{index}]" for index in range(width))
    return set(ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--frozen", default=None,
                        help="LPF text of the frozen plan; default: the file at the repository's root commit")
    args = parser.parse_args()

    text = open(args.lpf).read()
    sites, iobufs, duplicates, settings = parse_lpf(text)
    check("no port constrained twice", not duplicates, ", ".join(duplicates))

    ports = netlist_ports(args.netlist)
    check("every port has a pin", ports <= set(sites), ", ".join(sorted(ports - set(sites))))
    check("every pin has a port", set(sites) <= ports, ", ".join(sorted(set(sites) - ports)))
    check("every port has an I/O standard", all("IO_TYPE" in iobufs.get(p, {}) for p in ports),
          ", ".join(sorted(p for p in ports if "IO_TYPE" not in iobufs.get(p, {}))))

    # Package pins and banks
    iodb = json.load(open(IODB))
    package = iodb["packages"][PACKAGE]
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    location = {pin: (v["row"], v["col"], v["pio"]) for pin, v in package.items()}
    unknown = [p for p, s in sites.items() if s not in location]
    check("every site is a package pin", not unknown, ", ".join(unknown))
    if unknown:
        finish()

    used = {}
    for port, site in sites.items():
        used.setdefault(site, []).append(port)
    shared = [s for s, p in used.items() if len(p) > 1]
    check("no pin carries two ports", not shared, ", ".join(shared))

    bank_voltage, conflicts, lvds_faults = {}, [], []
    for port, site in sites.items():
        row, col, pio = location[site]
        bank = meta[(row, col, pio)]["bank"]
        standard = iobufs.get(port, {}).get("IO_TYPE", "")
        voltage = VCCIO.get(standard)
        if voltage is None:
            conflicts.append(f"{port} has unknown standard {standard}")
            continue
        if bank_voltage.setdefault(bank, voltage) != voltage:
            conflicts.append(f"bank {bank} mixes {bank_voltage[bank]} V and {voltage} V at {port}")
        if standard == "LVDS":
            negative = {"A": "B", "C": "D"}.get(pio)
            partner = [p for p, v in location.items() if v == (row, col, negative)] if negative else []
            if bank not in LVDS_BANKS or not partner:
                lvds_faults.append(f"{port} at {site} is not a true LVDS input")
            elif partner[0] in used:
                lvds_faults.append(f"{port} negative leg {partner[0]} is used by {used[partner[0]]}")
            if iobufs[port].get("DIFFRESISTOR") != "100":
                lvds_faults.append(f"{port} lacks the 100 ohm termination")
    check("one VCCIO per bank", not conflicts, "; ".join(conflicts))
    check("LVDS pairs legal and terminated", not lvds_faults, "; ".join(lvds_faults))
    check("lanes and TTC are LVDS", all(iobufs.get(p, {}).get("IO_TYPE") == "LVDS"
                                        for p in ports if p.startswith(("lane_p", "ttc_"))))

    # Frozen plan
    if args.frozen:
        frozen_text = open(args.frozen).read()
    else:
        try:
            here = os.path.dirname(os.path.abspath(__file__))
            root = subprocess.run(["git", "-C", here, "rev-list", "--max-parents=0", "HEAD"], check=True,
                                  capture_output=True, text=True).stdout.split()[-1]
            frozen_text = subprocess.run(["git", "-C", here, "show", f"{root}:constraints/malahide_tmb.lpf"],
                                         check=True, capture_output=True, text=True).stdout
        except (subprocess.CalledProcessError, IndexError) as error:
            check("pins match the frozen plan", False, f"cannot read the root commit: {error}")
            finish()
    frozen_sites, frozen_iobufs, _, frozen_settings = parse_lpf(frozen_text)
    moved = sorted(p for p in set(sites) | set(frozen_sites) if sites.get(p) != frozen_sites.get(p))
    check("pins match the frozen plan", not moved, ", ".join(moved[:10]))
    changed = sorted(p for p in set(iobufs) | set(frozen_iobufs) if iobufs.get(p) != frozen_iobufs.get(p))
    check("I/O standards match the frozen plan", not changed, ", ".join(changed[:10]))
    check("clock and device settings match the frozen plan", settings == frozen_settings,
          "; ".join(sorted(set(settings) ^ set(frozen_settings))))
    finish()


def finish():
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
