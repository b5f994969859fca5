#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_unused_cout.py IN.json OUT.json")
    try:
        design = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        sys.exit(f"drop_unused_cout: cannot read {sys.argv[1]}: {error}")

    # yosys leaves the last COUT of every carry chain on a net of its own, and
    # nextpnr packs a feed-out cell of two TRELLIS_COMB for each. Carry outputs
    # without a load are disconnected, which leaves the logic unchanged.
    dropped = 0
    for module in design.get("modules", {}).values():
        loads = {}
        for port in module.get("ports", {}).values():
            for bit in port["bits"]:
                loads[bit] = loads.get(bit, 0) + 1
        for cell in module.get("cells", {}).values():
            for name, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(name) != "output":
                    for bit in bits:
                        loads[bit] = loads.get(bit, 0) + 1
        for cell in module.get("cells", {}).values():
            if cell["type"] != "CCU2C" or "COUT" not in cell["connections"]:
                continue
            if cell.get("port_directions", {}).get("COUT") != "output":
                sys.exit("drop_unused_cout: CCU2C without port directions")
            bit = cell["connections"]["COUT"][0]
            if isinstance(bit, int) and loads.get(bit, 0) == 0:
                cell["connections"]["COUT"] = ["x"]
                dropped += 1

    json.dump(design, open(sys.argv[2], "w"))
    print(f"drop_unused_cout: {dropped} carry outputs disconnected")


if __name__ == "__main__":
    main()
