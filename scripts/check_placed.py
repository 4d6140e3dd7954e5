#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def pending_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def worst_setup(report):
    text = Path(report).read_text()
    match = re.search(r"^worst slack max\s+(-?[0-9.]+)\s*$", text, re.M)
    if not match:
        raise ValueError(f"{report}: no line 'worst slack max'")
    return float(match.group(1))


def main():
    if len(sys.argv) != 4:
        print("usage: check_placed.py LEVEL REPORT PENDING", file=sys.stderr)
        return 2
    level, report, pending = sys.argv[1:]
    key = f"{level}.placed_setup"
    try:
        slack = worst_setup(report)
        rows = pending_rows(pending) if Path(pending).exists() else {}
    except (OSError, ValueError) as error:
        print(f"FAIL {key}: {error}")
        return 1

    # a listed miss must still be a miss, so a row can't outlive its cause
    if slack < 0 and key not in rows:
        print(f"FAIL {key}: placed setup slack {slack} ps, not listed in {pending}")
        return 1
    if slack >= 0 and key in rows:
        print(f"FAIL {key}: placed setup slack {slack} ps is met, so its row in {pending} must go")
        return 1
    verdict = "OPEN" if slack < 0 else "PASS"
    print(f"{verdict} {key}: placed setup slack {slack} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
