#!/usr/bin/env python3
"""Print chosen harness signals of a counterexample, one line a step."""

import argparse

SIGNALS = ("pclk_tick clk_tick rst_n core_rst_n core_reset_pclk core_reset_pclk_late phase apb_paddr apb_pwrite "
           "apb_pready apb_pslverr state state_pick request request_pick request_now request_late performed written")


def read_vcd(path):
    names = {}
    steps = []
    depth = 0
    values = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1:
                names.setdefault(words[3], words[4])
            elif words[0].startswith("#"):
                if time % 10 == 0 and values:
                    steps.append(dict(values))
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                values[words[0][1:]] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2:
                values[words[1]] = words[0][1:]
    if time % 10 == 0:
        steps.append(dict(values))
    return names, steps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--signals", default=SIGNALS, help="names separated by spaces")
    args = parser.parse_args()

    names, steps = read_vcd(args.vcd)
    identifiers = {name: identifier for identifier, name in names.items()}
    chosen = [name for name in args.signals.split() if name in identifiers]

    def show(name, raw):
        if raw is None:
            return "-"
        return raw if len(raw) == 1 else format(int(raw, 2), "x") if set(raw) <= set("01") else raw

    widths = [max(len(name), 3) for name in chosen]
    print("step " + " ".join(name.rjust(width) for name, width in zip(chosen, widths)))
    for number, values in enumerate(steps):
        cells = [show(name, values.get(identifiers[name])).rjust(width) for name, width in zip(chosen, widths)]
        print(f"{number:4} " + " ".join(cells))


if __name__ == "__main__":
    main()
