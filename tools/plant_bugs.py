#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

TOP = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(TOP, "tests", "cases", "planted_bugs.tsv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "status", "note"]
COPIED = ["rtl", "sim", "constraints", "flow", "tools", "tests", "model", "Makefile"]

# FAULT OPERATORS
# Each takes a line and returns the mutated line, or None when it does not apply.
def replace_first(pattern, replacement):
    def operator(line):
        code = line.split("//")[0]
        match = re.search(pattern, code)
        if not match:
            return None
        return line[:match.start()] + match.expand(replacement) + line[match.end():]
    return operator


def literal_plus_one(line):
    code = line.split("//")[0]
    for match in re.finditer(r"(?<![\w'\[:])(\d+)(?![\w'\]:])", code):
        value = int(match.group(1))
        return line[:match.start()] + str(value + 1) + line[match.end():]
    return None


def negate_if(line):
    match = re.search(r"\bif \((.*)\)(\s*(begin)?\s*(//.*)?)$", line)
    if not match:
        return None
    return line[:match.start()] + f"if (!({match.group(1)})){match.group(2)}"


RTL_OPERATORS = {
    "equal_to_unequal": replace_first(r"==", "!="),
    "and_to_or": replace_first(r"&&", "||"),
    "plus_to_minus": replace_first(r"(?<=\w) \+ (?=[\w(])", " - "),
    "greater_to_greater_equal": replace_first(r" > ", " >= "),
    "bit_zero_to_one": replace_first(r"1'b0", "1'b1"),
    "bit_one_to_zero": replace_first(r"1'b1", "1'b0"),
    "literal_plus_one": literal_plus_one,
    "negate_condition": negate_if,
}

LPF_OPERATORS = {
    "lvds_to_single_ended": replace_first(r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
    "drop_termination": replace_first(r" DIFFRESISTOR=100", ""),
    "move_site": replace_first(r'SITE "([A-Z]+)(\d+)"', r'SITE "\g<1>1\2"'),
    "frequency_change": replace_first(r"(\d+)(\.\d+)? MHz", r"1\1\2 MHz"),
}


def candidates(path, operators):
    lines = open(os.path.join(TOP, path)).read().splitlines()
    found = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#", "`")):
            continue
        for name, operator in operators.items():
            mutated = operator(line)
            if mutated is not None and mutated != line:
                found.append((number, name, line, mutated))
    return found


def load():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def save(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = load()
    used = {(r["file"], r["line"]) for r in rows}
    chooser = random.Random(args.seed)
    for path in args.files:
        operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        pool = [c for c in candidates(path, operators) if (path, str(c[0])) not in used]
        if not pool:
            sys.exit(f"plant_bugs: no line of {path} takes a fault")
        number, name, line, mutated = chooser.choice(pool)
        rows.append({"id": f"B{len(rows) + 1:02d}", "file": path, "line": str(number), "operator": name,
                     "original": line, "mutated": mutated, "status": "active", "note": ""})
        used.add((path, str(number)))
        print(f"drew B{len(rows):02d}: {path}:{number} {name}")
    save(rows)


def locate(text, row):
    lines = text.split("\n")
    index = int(row["line"]) - 1
    if 0 <= index < len(lines) and lines[index] == row["original"]:
        return lines, index
    return lines, None


def suite_of(path):
    if path.endswith(".lpf"):
        return "constraints"
    for unit in ("pattern", "candidate_select", "select_"):
        if os.path.basename(path).startswith(unit):
            return "rtl/" + unit
    return "rtl"


def make_copy(name):
    copy = os.path.join(TOP, "build", "mutants", name)
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for item in COPIED:
        source = os.path.join(TOP, item)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(copy, item), ignore=shutil.ignore_patterns("build"))
        elif os.path.exists(source):
            shutil.copy2(source, copy)
    return copy


def run(args):
    rows = load()
    if not rows:
        print("FAIL planted: the table is empty")
        print("0 passed, 1 failed")
        return 1
    active = [r for r in rows if r["status"] == "active"]
    frozen = os.path.join(TOP, "build", "mutants", "frozen.lpf")
    os.makedirs(os.path.dirname(frozen), exist_ok=True)
    root = subprocess.run(["git", "-C", TOP, "rev-list", "--max-parents=0", "HEAD"],
                          capture_output=True, text=True).stdout.split()
    if not root:
        print("FAIL planted: cannot find the root commit for the frozen pin plan")
        print("0 passed, 1 failed")
        return 1
    with open(frozen, "w") as handle:
        handle.write(subprocess.run(["git", "-C", TOP, "show", f"{root[-1]}:constraints/malahide_tmb.lpf"],
                                    capture_output=True, text=True, check=True).stdout)

    passed = failed = 0

    # A planted bug only counts as caught when its suite passes on the design
    # as committed, so every suite in use is run once without a fault first.
    baseline_ok = {}
    for row in active:
        suite_key = suite_of(row["file"])
        if suite_key in baseline_ok or (args.only and row["id"] not in args.only):
            continue
        copy = make_copy("baseline-" + suite_key.replace("/", "_"))
        outcome = subprocess.run([os.path.join(TOP, "tools", "mutant_suite.sh"), copy, row["file"], frozen],
                                 capture_output=True, text=True, timeout=args.timeout)
        baseline_ok[suite_key] = outcome.returncode == 0
        print(f"{'PASS' if baseline_ok[suite_key] else 'FAIL'} baseline of {suite_key} without a fault")
        if baseline_ok[suite_key]:
            passed += 1
        else:
            print(outcome.stdout[-2000:])
            failed += 1

    for row in rows:
        if row["status"] != "active":
            print(f"LISTED {row['id']} {row['file']}:{row['line']} {row['operator']}: {row['status']} ({row['note']})")
    for row in active:
        if args.only and row["id"] not in args.only:
            continue
        start = time.time()
        if not baseline_ok.get(suite_of(row["file"])):
            print(f"FAIL {row['id']}: its suite fails without a fault, so the fault cannot be judged")
            failed += 1
            continue
        copy = make_copy(row["id"])
        target = os.path.join(copy, row["file"])
        lines, index = locate(open(target).read(), row)
        if index is None:
            print(f"FAIL {row['id']}: line {row['line']} of {row['file']} is gone; remove the row")
            failed += 1
            continue
        lines[index] = row["mutated"]
        open(target, "w").write("\n".join(lines))

        suite = subprocess.run([os.path.join(TOP, "tools", "mutant_suite.sh"), copy, row["file"], frozen],
                               capture_output=True, text=True, timeout=args.timeout)
        caught = [l for l in suite.stdout.splitlines() if l.startswith("CAUGHT")]
        elapsed = time.time() - start
        if suite.returncode != 0 and caught:
            print(f"PASS {row['id']} {row['file']}:{row['line']} {row['operator']} {caught[0]} ({elapsed:.0f} s)")
            passed += 1
        else:
            print(f"FAIL {row['id']} {row['file']}:{row['line']} {row['operator']} not caught ({elapsed:.0f} s)")
            print(suite.stdout[-2000:])
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("files", nargs="+")
    running = commands.add_parser("run")
    running.add_argument("--only", nargs="*")
    running.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
