#!/usr/bin/env python3

import re
import sys
from pathlib import Path

RESULT = re.compile(r"XPROP samples=(\d+) unknown=(\d+) faults=(\d+) identity=(\S+) pages=(\d+) values=(\d+)$")


def judge(label, log):
    failures = []
    path = Path(log)
    if not path.is_file():
        return [f"{label}: no log {log}"]
    text = path.read_text(errors="replace")
    results = [RESULT.match(line) for line in text.splitlines() if line.startswith("XPROP ")]
    verdicts = [line for line in text.splitlines() if line in ("XPROP PASS", "XPROP FAIL")]
    counts = [match for match in results if match]
    if len(counts) != 1 or len(verdicts) != 1:
        return [f"{label}: the run ended without one result and one verdict"]
    samples, unknown, faults, identity, pages, values = counts[0].groups()
    print(f"{label}: {samples} samples, {unknown} with an unknown control output, {faults} bench faults, "
          f"ID {identity}, {pages} page and {values} values out: {verdicts[0].split()[1].lower()}")
    for line in text.splitlines():
        if line.startswith("error"):
            failures.append(f"{label}: {line}")
    if int(samples) == 0:
        failures.append(f"{label}: no sample was checked")
    if verdicts[0] != "XPROP PASS":
        failures.append(f"{label}: the bench reports a failure")
    return failures


def main():
    runs = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not runs or any(len(run) != 2 for run in runs):
        print("usage: check_xprop.py LABEL=LOG ...", file=sys.stderr)
        return 2
    failures = []
    for label, log in runs:
        failures += judge(label, log)
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print("X check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
