#!/usr/bin/env python3
import json
import os
import re
import sys

USAGE = """usage: check_ir_sum.py [--build BUILD] [LEVEL=FOLDER ...]
each level's sign-off folder defaults to BUILD/signoff/LEVEL (BUILD is build)"""

SHARES = {"ctx_lane": 1.0, "ctx_store": 1.0, "ctx_top": 2.0}
PARTITIONS = ("ctx_lane", "ctx_store")
TOTAL_MAX = 3.0
RAILS = ("VDD", "VSS")


def drops(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ValueError(f"missing {path}")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise ValueError(f"{path} has no ir items (verdict {report.get('verdict')})")
    found = {}
    for item in check["items"]:
        name = item.get("name", "")
        match = re.fullmatch(r"drop/(\S+)", name)
        figure = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match is None or figure is None:
            raise ValueError(f"{path}: ir item {name!r} unread: {item.get('text')!r}")
        found[match.group(1)] = float(figure.group(1))
    return report.get("name", "?"), report.get("verdict", "?"), found


def main(arguments):
    build = "build"
    if arguments[:1] == ["--build"] and len(arguments) > 1:
        build = arguments[1]
        arguments = arguments[2:]
    folders = {level: os.path.join(build, "signoff", level) for level in SHARES}
    for argument in arguments:
        level, _, folder = argument.partition("=")
        if level not in SHARES or not folder:
            print(USAGE)
            return 2
        folders[level] = folder

    failures = []
    levels = {}
    for level, folder in folders.items():
        try:
            name, verdict, found = drops(folder)
        except ValueError as error:
            failures.append(f"{level}: {error}")
            continue
        if name != level:
            failures.append(f"{level}: {folder} holds the report of {name}")
            continue
        print(f"read {folder}/report.json ({name}, {verdict})")
        for rail in RAILS:
            if rail not in found:
                failures.append(f"{level}: no drop for {rail}")
        extra = sorted(set(found) - set(RAILS))
        if extra:
            failures.append(f"{level}: rails {extra} have no share")
        levels[level] = found

    print(f"{'rail':5} {'ctx_lane':>9} {'ctx_store':>10} {'ctx_top':>8} {'total':>7}")
    for rail in RAILS:
        cells = []
        for level, share in SHARES.items():
            drop = levels.get(level, {}).get(rail)
            cells.append("-" if drop is None else f"{drop:.3f}")
            if drop is not None and drop > share:
                failures.append(f"{level}: {rail} drop {drop:.3f}%, above its share of {share:g}%")
        partitions = [levels[level][rail] for level in PARTITIONS if rail in levels.get(level, {})]
        top = levels.get("ctx_top", {}).get(rail)
        total = None
        if len(partitions) == len(PARTITIONS) and top is not None:
            # every partition hangs off the top's grid, so the worst partition adds to the top's worst drop
            total = top + max(partitions)
            if total > TOTAL_MAX:
                failures.append(f"{rail}: top and worst partition drop {total:.3f}%, above {TOTAL_MAX:g}%")
        print(f"{rail:5} {cells[0]:>9} {cells[1]:>10} {cells[2]:>8} {'-' if total is None else f'{total:.3f}':>7}")
    print(f"drops in % of the supply; shares {', '.join(f'{level} {share:g}%' for level, share in SHARES.items())}, "
          f"top and worst partition {TOTAL_MAX:g}%")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print(f"{len(failures)} failures")
        return 1
    print("all rails within their shares and the total")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
