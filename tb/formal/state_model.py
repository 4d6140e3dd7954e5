#!/usr/bin/env python3
"""Write the flops of a block whose registers were everted into ports, for a harness to include."""

import argparse
import json
import re
import sys


def local_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def port_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="JSON of the everted block")
    parser.add_argument("output", help="Verilog text to include in the harness")
    parser.add_argument("--module", default="apb_regs_next")
    parser.add_argument("--step", default="step", help="harness clock, one formal step")
    parser.add_argument("--clock", action="append", default=[], metavar="CLOCK=TICK",
                        help="a clock port and the harness signal that is high when it ticks")
    parser.add_argument("--late", action="append", default=[], metavar="PORT=SIGNAL",
                        help="an input port and the late view that the second copy takes")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.module]
    ports = module["ports"]
    clocks = dict(item.split("=") for item in args.clock)
    late = dict(item.split("=") for item in args.late)
    clock_bits = {tuple(ports[clock]["bits"]): clock for clock in clocks}

    flops = []
    for name, port in ports.items():
        if port["direction"] != "input" or not name.endswith(".q"):
            continue
        base = name[:-2]
        clock_port = ports.get(base + ".c")
        if clock_port is None or tuple(clock_port["bits"]) not in clock_bits:
            sys.exit(f"{base}: clock not among {', '.join(clocks)}")
        flops.append((base, len(port["bits"]), clocks[clock_bits[tuple(clock_port["bits"])]]))

    inputs = [name for name, port in ports.items()
              if port["direction"] == "input" and not name.endswith(".q") and name not in clocks]

    # Two copies of the next-state function see different views of the inputs named by --late,
    # and each flop bit takes its next value from either by a free choice of its own.
    lines = []
    for base, width, tick in flops:
        name = local_name(base)
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"reg  {vector}{name};")
        lines.append(f"wire {vector}{name}_now;")
        lines.append(f"wire {vector}{name}_late;")
        lines.append(f"wire {vector}{name}_pick = $anyseq;")
        lines.append(f"wire {vector}{name}_next = {tick} ? ({name}_pick & {name}_late | ~{name}_pick & {name}_now) : {name};")
        lines.append("")

    for view in ("now", "late"):
        lines.append(f"{args.module} u_{view} (")
        connections = []
        for clock in clocks:
            connections.append(f"    .{port_name(clock)}(1'b0)")
        for name in inputs:
            signal = late.get(name, name) if view == "late" else name
            connections.append(f"    .{port_name(name)}({signal})")
        for base, width, tick in flops:
            connections.append(f"    .{port_name(base + '.q')}({local_name(base)})")
            connections.append(f"    .{port_name(base + '.d')}({local_name(base)}_{view})")
        lines.append(",\n".join(connections))
        lines.append(");")
        lines.append("")

    lines.append(f"always @(posedge {args.step}) begin")
    for base, width, tick in flops:
        name = local_name(base)
        lines.append(f"    {name} <= {name}_next;")
    lines.append("end")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
