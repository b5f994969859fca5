#!/usr/bin/env python3
import re
import sys


def main():
    log_path, known_path, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
    known = {}
    for line in open(known_path):
        line = line.split("#")[0].rstrip()
        if line:
            name, _, reason = line.partition("\t")
            known[name.strip()] = reason.strip()

    text = open(log_path, errors="replace").read()
    summary = re.findall(r"^(?:\w+: )?(\d+) passed, (\d+) failed", text, re.M)
    failures = re.findall(r"^FAIL (\S+)", text, re.M)
    passes = re.findall(r"^PASS (\S+)", text, re.M)
    passed, failed = (int(summary[-1][0]), int(summary[-1][1])) if summary else (0, 0)

    expected = [name for name in failures if name in known]
    for name in expected:
        print(f"    KNOWN {name}: {known[name]}")
    stale = [name for name in passes if name in known]
    for name in stale:
        print(f"    FAIL {name} is listed as a known failure but passes; take it off the list")
    failed = failed - len(expected) + len(stale)

    # No summary, or a non-zero exit with nothing counted, is a failure
    if not summary or (status != 0 and failed == 0 and not expected):
        failed += 1
    print(f"{passed} {failed} {len(expected)}")


if __name__ == "__main__":
    main()
