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


def slacks(report):
    text = Path(report).read_text()
    found = {}
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind}\s+(-?[0-9.]+)\s*$", text, re.M)
        if not match:
            raise ValueError(f"{report}: no line 'worst slack {kind}'")
        found[kind] = float(match.group(1))
    return found


# the router writes one block per violation, each opening with the violation's type
def violations(report):
    text = Path(report).read_text()
    blocks = re.findall(r"^violation type:", text, re.M)
    if text.strip() and not blocks:
        raise ValueError(f"{report}: text without a 'violation type' line")
    return len(blocks)


# a net with two or more connections must carry routed wire in the DEF
def open_nets(def_path):
    opened = []
    section = False
    item = ""
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            item += line
            if not line.rstrip().endswith(";"):
                continue
            head = item.split("+", 1)[0]
            name = head.split()[1]
            terms = re.findall(r"\( (\S+) (\S+) \)", head)
            if len(terms) >= 2 and "ROUTED" not in item:
                opened.append(name)
            item = ""
    if not section:
        raise ValueError(f"{def_path}: no NETS section")
    return opened


def main():
    if len(sys.argv) != 6:
        print("usage: check_routed.py LEVEL ROUTE_REPORT DRC_REPORT DEF PENDING", file=sys.stderr)
        return 2
    level, report, drc, def_path, pending = sys.argv[1:]
    try:
        found = slacks(report)
        count = violations(drc)
        opened = open_nets(def_path)
        rows = pending_rows(pending) if Path(pending).exists() else {}
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {level}: {error}")
        return 1

    # a listed miss must still be a miss, so a row can't outlive its cause
    failed = 0
    figures = [
        (f"{level}.routed_setup", found["max"] < 0, f"routed setup slack {found['max']} ps"),
        (f"{level}.routed_hold", found["min"] < 0, f"routed hold slack {found['min']} ps"),
        (f"{level}.router_drc", count > 0, f"{count} router violations"),
        (f"{level}.open_nets", len(opened) > 0, f"{len(opened)} nets without routed wire" + (f", such as {opened[0]}" if opened else "")),
    ]
    for key, missed, text in figures:
        if missed and key not in rows:
            print(f"FAIL {key}: {text}, not listed in {pending}")
            failed += 1
        elif not missed and key in rows:
            print(f"FAIL {key}: {text} is met, so its row in {pending} must go")
            failed += 1
        else:
            print(f"{'OPEN' if missed else 'PASS'} {key}: {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
