#!/usr/bin/env python3
# usage: pair_inputs.py TOP GOLDEN_IN GOLDEN_OUT NET_IN NET_OUT
import re
import sys

top, golden_in, golden_out, net_in, net_out = sys.argv[1:6]

# the synthesized netlist's scan outputs become internal, since the layout netlist has none
golden = open(golden_in).read()
start = golden.find(f"module {top}")
header_end = golden.find("endmodule", start)
header = golden[start:header_end]
ports = re.search(r"output\s*(\[[^\]]*\])?\s*scan_out\s*;", header)
if start < 0 or not ports:
    sys.exit(f"pair_inputs: no scan_out output in module {top} of {golden_in}")
port_list = header[:header.index(");")]
if not re.search(r",\s*scan_out\b", port_list):
    sys.exit(f"pair_inputs: scan_out is not in the port list of {top}")
header = header.replace(ports.group(0), f"wire {ports.group(1) or ''} scan_out;", 1)
header = re.sub(r",\s*scan_out\b", "", header, count=1)
golden = golden[:start] + header + golden[header_end:]
open(golden_out, "w").write(golden)

# unused spare flops have no function and no partner; their outputs reach only the next flop's scan input,
# which scan_en = 0 leaves unread, so they are tied low
net = open(net_in).read()
spare = re.compile(r"\n\s*\S+\s+(spare_\d+_flop\d+)\s*\(([^;]*?)\);", re.S)
ties = []


def drop(match):
    output = re.search(r"\.QN\(\s*([^)]*?)\s*\)", match.group(2))
    if output and output.group(1):
        ties.append(output.group(1))
    return ""


net = spare.sub(drop, net)
if not ties:
    sys.exit(f"pair_inputs: no unused spare flop in {net_in}")
tail = net.rindex("endmodule")
net = net[:tail] + "".join(f" assign {wire} = 1'b0;\n" for wire in ties) + net[tail:]
open(net_out, "w").write(net)
print(f"pair_inputs: {len(ties)} unused spare flops tied low")
