#!/usr/bin/env python3
import glob
import os
import re
import sys

USAGE = """usage: check_slvt.py LEVEL_DIR     the last stage's DEF in a level's build folder
       check_slvt.py DEF           one DEF"""

PLATFORM = "/opt/orfs/flow/platforms/asap7"
SHARE_MAX = 25.0
VTS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
LEFT_OUT = {"SPACER": "fill and decap", "WELLTAP": "tap"}
MACROS = ("fakeregfile_128x64", "fakeram7_64x256", "ctx_lane", "ctx_store")


def cell_classes():
    classes = {}
    for vt in VTS:
        path = f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef"
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:2] == ["CLASS", "CORE"]:
                classes[master] = words[2] if len(words) > 3 else "CORE"
                master = None
    return classes


# stage number first, so that 5_route.def follows 4_grt.def and 2_placed.def follows 2_2_stitched.def
def last_def(folder):
    stages = [path for path in glob.glob(os.path.join(folder, "[0-9]_*.def"))
              if re.fullmatch(r"\d_[a-z]+\.def", os.path.basename(path))]
    return max(stages, default=None)


def masters(path):
    inside = False
    for line in open(path):
        if not inside:
            inside = re.match(r"COMPONENTS \d+ ;", line) is not None
        elif line.startswith("END COMPONENTS"):
            return
        elif line.lstrip().startswith("- "):
            yield line.split()[2]
    if inside:
        raise ValueError("COMPONENTS section has no end")
    raise ValueError("no COMPONENTS section")


def main(arguments):
    if len(arguments) != 1:
        print(USAGE)
        return 2
    path = arguments[0]
    if os.path.isdir(path):
        path = last_def(path)
        if path is None:
            print(f"FAIL no stage DEF in {arguments[0]}")
            return 1
    if not os.path.isfile(path):
        print(f"FAIL missing {path}")
        return 1

    classes = cell_classes()
    counts = {vt: 0 for vt in VTS.values()}
    left_out = {reason: 0 for reason in LEFT_OUT.values()}
    macros = 0
    unknown = {}
    try:
        for master in masters(path):
            match = re.fullmatch(r".+_ASAP7_75t_(SL|L|R)", master)
            if master in MACROS:
                macros += 1
            elif match is None or master not in classes:
                unknown[master] = unknown.get(master, 0) + 1
            elif classes[master] in LEFT_OUT:
                left_out[LEFT_OUT[classes[master]]] += 1
            else:
                counts[VTS[match.group(1)]] += 1
    except ValueError as error:
        print(f"FAIL {path}: {error}")
        return 1

    print(f"read {path}")
    if unknown:
        name = sorted(unknown)[0]
        print(f"FAIL cells of unknown Vt or class: {sum(unknown.values())}, such as {name}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL no standard cells counted")
        return 1
    print("left out: " + ", ".join(f"{count} {reason}" for reason, count in left_out.items())
          + f", {macros} macros and blocks")
    for vt, count in counts.items():
        print(f"{vt:5} {count:8d} {100.0 * count / total:6.2f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > SHARE_MAX:
        print(f"FAIL SLVT share {share:.2f}% of {total} cells, above {SHARE_MAX:g}%")
        return 1
    print(f"ok   SLVT share {share:.2f}% of {total} cells, at most {SHARE_MAX:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
