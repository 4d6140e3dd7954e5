#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import cell_models
import netlist
from netlist import plain

ROOT = Path(__file__).resolve().parent.parent
SHIFT_VALUES = {"scan_en": 1, "test_mode": 1}
CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")
PERIOD_NS = 10


class TraceError(Exception):
    pass


def last_netlist(build, level):
    routed = build / level / "6_eco.v"
    if not routed.exists():
        routed = build / level / "5_route.v"
    placed = build / level / "2_placed.v"
    if routed.exists():
        if placed.exists() and placed.stat().st_mtime > routed.stat().st_mtime:
            print(f"warning: {routed} is older than {placed}")
        return routed
    if placed.exists():
        return placed
    raise FileNotFoundError(f"no 6_eco.v, 5_route.v or 2_placed.v in {build / level}")


class Design:
    def __init__(self, build, cells, models):
        self.build = build
        self.cells = cells
        self.models = models
        self.modules = {}
        self.netlists = {}
        self.drivers = {}
        self.cache = {}

    def load(self, level):
        path = last_netlist(self.build, level)
        modules = netlist.read_modules(path)
        if [module.name for module in modules] != [level]:
            raise netlist.ParseError(f"{path}: expected module {level} alone")
        self.modules[level] = modules[0]
        self.netlists[level] = path
        for instance in modules[0].instances:
            kind = instance.kind
            if kind in self.cells or kind in self.models or kind in self.modules:
                continue
            if (self.build / kind).is_dir():
                self.load(kind)
        self.drivers[level] = self.connect(modules[0])

    def direction(self, kind, pin):
        if kind in self.cells:
            cell = self.cells[kind]
            return "output" if pin in cell.outputs else "input" if pin in cell.inputs else None
        definition = self.models.get(kind) or self.modules.get(kind)
        return definition.directions.get(pin) if definition else None

    def unmodelled(self):
        missing = {}
        for module in self.modules.values():
            for instance in module.instances:
                kind = instance.kind
                if kind in self.cells or kind in self.models or kind in self.modules:
                    continue
                missing.setdefault(kind, []).append(instance)
        return missing

    def connect(self, module):
        drivers = {}
        for port, direction in module.directions.items():
            if direction == "input" and port in module.port_order:
                for bit in module.port_bits(port):
                    drivers[bit] = ("port", port)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.direction(instance.kind, pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    if bit in drivers:
                        raise TraceError(f"{module.name}: net {plain(bit)} has two drivers")
                    drivers[bit] = ("instance", instance, pin, position)
        return drivers

    def constant(self, level, bit):
        """The value of a net in shift mode when it is tied or set by a mode pin, else None."""
        drivers = self.drivers[level]
        inverted = 0
        for _ in range(64):
            if bit.startswith("1'b"):
                return int(bit[3]) ^ inverted if bit[3] in "01" else None
            source = drivers.get(bit)
            if source is None:
                return None
            if source[0] == "port":
                value = SHIFT_VALUES.get(source[1])
                return None if value is None else value ^ inverted
            if source[0] == "assign":
                bit = source[1]
                continue
            _, instance, pin, _ = source
            cell = self.cells.get(instance.kind)
            if cell is None or cell.sequential:
                return None
            value = cell.constant(pin)
            if value is not None:
                return value ^ inverted
            if len(cell.inputs) != 1:
                return None
            polarity = cell.follows(pin, cell.inputs[0])
            if polarity is None or not instance.pins.get(cell.inputs[0]):
                return None
            inverted ^= polarity
            bit = instance.pins[cell.inputs[0]][0]
        return None

    def trace(self, level, bit):
        """Walk back from an output bit to the input port that feeds it: (port bit, flops, inversions, blocks)."""
        key = (level, bit)
        if key in self.cache:
            return self.cache[key]
        drivers = self.drivers[level]
        flops = []
        inversions = 0
        blocks = []
        visited = set()
        while True:
            source = drivers.get(bit)
            if source is None:
                raise TraceError(f"{level}: net {plain(bit)} has no driver")
            if source[0] == "port":
                result = (bit, flops, inversions, blocks)
                self.cache[key] = result
                return result
            if source[0] == "assign":
                bit = source[1]
                if bit.startswith("1'b"):
                    raise TraceError(f"{level}: chain is tied to {bit}")
                continue
            _, instance, pin, position = source
            if id(instance) in visited:
                raise TraceError(f"{level}: chain loops at {plain(instance.name)}")
            visited.add(id(instance))
            kind = instance.kind

            # scan flop: one stage, then on from its scan input
            if kind in self.cells and self.cells[kind].scan:
                polarity = self.cells[kind].follows(pin, "SI", {"SE": 1}, step=True)
                if polarity is None:
                    raise TraceError(f"{level}: {kind} {plain(instance.name)} does not shift SI to {pin}")
                flops.append(plain(instance.name))
                inversions += polarity
                bit = self.input_bit(level, instance, "SI")
                continue

            # buffers, inverters and gates held open by the mode pins
            if kind in self.cells:
                cell = self.cells[kind]
                if cell.sequential:
                    raise TraceError(f"{level}: chain reaches {kind} {plain(instance.name)}, which is no scan flop")
                fixed = {}
                free = []
                for name in cell.inputs:
                    bits = instance.pins.get(name) or []
                    value = self.constant(level, bits[0]) if bits else None
                    if value is None:
                        free.append(name)
                    else:
                        fixed[name] = value
                polarity = cell.follows(pin, free[0], fixed) if len(free) == 1 else None
                if polarity is None:
                    raise TraceError(f"{level}: chain passes through {kind} {plain(instance.name)}, "
                                     f"which does not pass one input in shift mode")
                inversions += polarity
                bit = self.input_bit(level, instance, free[0])
                continue

            # a hardened level below: its own chain, then on from the scan input it starts at
            if kind in self.modules:
                inner = self.modules[kind]
                inner_bit = inner.port_bits(pin)[position]
                start, inner_flops, inner_inversions, inner_blocks = self.trace(kind, inner_bit)
                prefix = plain(instance.name) + "/"
                flops.extend(prefix + name for name in inner_flops)
                inversions += inner_inversions
                blocks.append(plain(instance.name))
                blocks.extend(prefix + name for name in inner_blocks)
                port = start.split("[")[0]
                bits = instance.pins.get(port) or []
                index = inner.port_bits(port).index(start)
                if len(bits) != len(inner.port_bits(port)):
                    raise TraceError(f"{level}: {plain(instance.name)}.{port} is connected to {len(bits)} bits")
                bit = bits[index]
                if bit.startswith("1'b"):
                    raise TraceError(f"{level}: {plain(instance.name)}.{port} is tied to {bit}")
                continue

            raise TraceError(f"{level}: chain passes through {kind} {plain(instance.name)}")

    def input_bit(self, level, instance, pin):
        bits = instance.pins.get(pin) or []
        if not bits:
            raise TraceError(f"{level}: {plain(instance.name)}.{pin} is not connected")
        if bits[0].startswith("1'b"):
            raise TraceError(f"{level}: {plain(instance.name)}.{pin} is tied to {bits[0]}")
        return bits[0]

    def flops(self, level, prefix=""):
        for instance in self.modules[level].instances:
            kind = instance.kind
            if kind in self.cells and self.cells[kind].sequential:
                yield prefix + plain(instance.name), self.cells[kind].scan
            elif kind in self.modules:
                yield from self.flops(kind, prefix + plain(instance.name) + "/")


def synchronizer_instances(rtl_dir):
    names = set()
    for path in Path(rtl_dir).rglob("*.v"):
        for match in re.finditer(r"^\s*rst_sync\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", path.read_text(), re.M):
            names.add(match.group(1))
    return names


def in_synchronizer(name, instances):
    leaf = name.rsplit("/", 1)[-1]
    return any(leaf.startswith(inst + ".") or ("." + inst + ".") in leaf for inst in instances)


def own_chains(text):
    return {int(index): clock for clock, index in re.findall(r"\{\s*(\w+)\s+(\d+)\s*\}", text or "")}


def write_bench(path, level, module, chains, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_bench;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    for name, values in (("PORT", [c["index"] for c in chains]), ("LENGTH", [len(c["flops"]) for c in chains]),
                         ("INVERT", [c["inversions"] % 2 for c in chains])):
        kind = "bit" if name == "INVERT" else "int"
        lines.append(f"  localparam {kind} {name} [CHAINS] = '{{{', '.join(str(v) for v in values)}}};")
    width = len(module.port_bits("scan_in"))
    lines += [
        "",
        "  logic clk = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        "",
        "  bit sent [CHAINS][CYCLES];",
        "  logic [31:0] state [CHAINS];",
        "  int compared [CHAINS];",
        "  int misses [CHAINS];",
        "  int first [CHAINS];",
        "",
    ]

    # every input is driven, with the resets inactive and both mode pins set
    connections = []
    for port in module.port_order:
        direction = module.directions.get(port)
        if port in CLOCKS:
            value = "clk"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction != "input":
            value = ""
        elif port in RESETS or port in SHIFT_VALUES:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    lines += [
        "  initial begin",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      state[c] = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));",
        "      compared[c] = 0;",
        "      misses[c] = 0;",
        "      first[c] = -1;",
        "    end",
        "",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        state[c] = {state[c][30:0], state[c][31] ^ state[c][21] ^ state[c][1] ^ state[c][0]};",
        "        sent[c][t] = state[c][0];",
        "        scan_in[PORT[c]] = state[c][0];",
        "      end",
        f"      #{PERIOD_NS // 2} clk = 1'b1;",
        f"      #{PERIOD_NS // 2} clk = 1'b0;",
        "",
        "      // after edge t + 1 the last flop holds the bit sent LENGTH edges before",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (t + 1 >= LENGTH[c]) begin",
        "          compared[c]++;",
        "          if (scan_out[PORT[c]] !== (sent[c][t + 1 - LENGTH[c]] ^ INVERT[c])) begin",
        "            if (misses[c] == 0) first[c] = t + 1;",
        "            misses[c]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++)",
        '      $display("SCAN chain %0d compared %0d misses %0d first %0d", PORT[c], compared[c], misses[c], first[c]);',
        '    $display("SCAN END");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except OSError as error:
            return str(error)
    return None if result.returncode == 0 else f"exit {result.returncode}"


def simulate(args, design, chains, out):
    level = args.level
    module = design.modules[level]
    cycles = 2 * max(len(c["flops"]) for c in chains) + 64
    bench = out / "scan_bench.sv"
    write_bench(bench, level, module, chains, cycles)

    files = [str(out / "models" / "cells.v"), str(out / "models" / "physical.v")]
    files += [str(path) for path in args.model_files]
    files += [str(path) for path in design.netlists.values()]
    files.append(str(bench))
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"bench: {cycles} cycles, {len(chains)} chains, files in {out / 'files.f'}")

    # the make include of the tools gives the simulator's command, with {files} and {top} to fill in
    command = shlex.split(args.simulator.format(files=out / "files.f", top="scan_bench"))
    start = time.time()
    error = run(command, out / "run.log", args.timeout)
    print(f"simulation: {time.time() - start:.0f} s")
    if error:
        return None, f"simulation {error}, see {out / 'run.log'}"

    text = (out / "run.log").read_text()
    if "SCAN END" not in text:
        return None, f"simulation ended without its summary, see {out / 'run.log'}"
    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) compared (\d+) misses (\d+) first (-?\d+)$", text, re.M):
        results[int(match.group(1))] = tuple(int(match.group(n)) for n in (2, 3, 4))
    return (results, cycles), None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of a level's last netlist")
    parser.add_argument("level")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--chains", default="", help="the level's own chains, as CHAINS_LEVEL in the Makefile")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--simulator", required=True, help="command that runs the bench, with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.build = args.build.resolve()
    out = (args.out or args.build / args.level / "scan").resolve()
    out.mkdir(parents=True, exist_ok=True)
    args.model_files = [ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.v"] + sorted((args.rtl / "macros").glob("*.v"))

    # cell models from the kit's Liberty, and the project's own for the clock gate and the macros
    try:
        _, cells_json = cell_models.write_models(out / "models")
        cells = cell_models.load_cells(cells_json)
        models = {}
        for path in [out / "models" / "physical.v"] + args.model_files:
            for module in netlist.read_modules(path, ports_only=True):
                models[module.name] = module
        design = Design(args.build, cells, models)
        design.load(args.level)
    except (OSError, subprocess.CalledProcessError, netlist.ParseError, TraceError) as error:
        print(f"FAIL {args.level}: {error}")
        return 2
    for level, path in design.netlists.items():
        print(f"netlist {level}: {path}")

    failures = []
    for kind, users in sorted(design.unmodelled().items()):
        failures.append(f"no model of {kind} ({len(users)} instances)")

    # chains, traced back from each scan output to its scan input
    module = design.modules[args.level]
    own = own_chains(args.chains)
    chains = []
    results = []
    for bit in reversed(module.port_bits("scan_out")):
        index = int(bit.split("[")[1].rstrip("]")) if "[" in bit else 0
        try:
            start, flops, inversions, blocks = design.trace(args.level, bit)
            if start != f"scan_in[{index}]":
                raise TraceError(f"scan_out[{index}] is fed from {plain(start)}")
            if not flops:
                raise TraceError(f"scan_out[{index}] holds no flop")
            if own and index not in own and not blocks:
                raise TraceError(f"chain {index} is not the level's own and passes through no block")
            chains.append({"index": index, "flops": flops[::-1], "inversions": inversions, "blocks": blocks})
        except TraceError as error:
            results.append((index, None, f"FAIL trace: {error}"))

    # every flop on exactly one chain, but for the reset synchronizers
    synchronizers = synchronizer_instances(args.rtl)
    placed = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in placed:
                failures.append(f"flop {name} is on chains {placed[name]} and {chain['index']}")
            placed[name] = chain["index"]
    total = 0
    left_off = []
    unchained = []
    for name, scan in design.flops(args.level):
        total += 1
        if name in placed:
            continue
        if not scan and in_synchronizer(name, synchronizers):
            left_off.append(name)
        else:
            unchained.append(name)
    print(f"flops: {total}, on chains {len(placed)}, reset synchronizers left off {len(left_off)}")
    if unchained:
        failures.append(f"{len(unchained)} flops on no chain, first {', '.join(unchained[:5])}")

    if chains:
        outcome, error = simulate(args, design, chains, out)
        for chain in chains:
            index = chain["index"]
            if error:
                results.append((index, len(chain["flops"]), f"FAIL {error}"))
                continue
            found, cycles = outcome
            if index not in found:
                results.append((index, len(chain["flops"]), "FAIL no result line"))
                continue
            compared, misses, first = found[index]
            expected = cycles - len(chain["flops"]) + 1
            if compared != expected:
                verdict = f"FAIL compared {compared} of {expected} bits"
            elif misses:
                verdict = f"FAIL {misses} of {compared} bits missed, first at edge {first}"
            else:
                verdict = f"PASS {compared} bits"
            results.append((index, len(chain["flops"]), verdict))

    by_index = {chain["index"]: chain for chain in chains}
    for index, count, verdict in sorted(results):
        chain = by_index.get(index)
        if chain:
            detail = f"inversions {chain['inversions']}"
            if index in own:
                detail += f", {own[index]}"
            if chain["blocks"]:
                detail += f", through {' '.join(chain['blocks'])}"
        else:
            detail = ""
        flops = "-" if count is None else str(count)
        print(f"{args.level} chain {index:2d} flops {flops:>6s} {detail:40s} {verdict}")
    for failure in failures:
        print(f"FAIL {args.level}: {failure}")

    bad = failures or any(not verdict.startswith("PASS") for _, _, verdict in results)
    print(f"{'FAIL' if bad else 'PASS'} {args.level}: {len(results)} chains, {len(placed)} flops shifted")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
