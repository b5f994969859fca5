#!/usr/bin/env python3
import re
import sys

ACCEPTED_WARNINGS = [
    # phy_mdio is the one bidirectional pin and maps onto its I/O buffer
    r"Yosys has only limited support for tri-state logic",
    # ABC reports on its own carry boxes and on purely combinational pieces
    r"^ABC: Warning: (AIG with boxes has internal fanout|The network is combinational)",
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_log.py STEP LOG")
    step, path = sys.argv[1], sys.argv[2]
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL {step}: cannot read {path}: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    problems = []
    finished = r"End of script\." if step == "synth" else r"Program finished normally\."
    if not re.search(finished, text):
        problems.append("no end line (the tool did not finish)")
    for line in text.splitlines():
        if line.startswith("ERROR"):
            problems.append(line)
        elif re.search(r"(^|: )Warning: ", line) and not any(re.search(p, line.strip()) for p in ACCEPTED_WARNINGS):
            problems.append(line)

    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        print(f"FAIL {step}")
        print("0 passed, 1 failed")
        sys.exit(1)
    print(f"PASS {step}")
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main()
