#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# gates of a yosys liberty import
GATES = {
    "$_BUF_": lambda a: a,
    "$_NOT_": lambda a: 1 - a,
    "$_AND_": lambda a, b: a & b,
    "$_OR_": lambda a, b: a | b,
    "$_XOR_": lambda a, b: a ^ b,
    "$_NAND_": lambda a, b: 1 - (a & b),
    "$_NOR_": lambda a, b: 1 - (a | b),
    "$_XNOR_": lambda a, b: 1 - (a ^ b),
    "$_ANDNOT_": lambda a, b: a & (1 - b),
    "$_ORNOT_": lambda a, b: a | (1 - b),
}
GATE_INPUTS = ("A", "B")


def liberty_files(corner="TT"):
    lib_dir = PLATFORM_DIR / "lib" / "NLDM"
    files = []
    for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        for threshold in ("LVT", "RVT", "SLVT"):
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_2*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} {threshold} {corner} library in {lib_dir}")
            files.append(found[-1])
    return files


def physical_cells():
    """Cells of the kit's LEF with supply pins alone (fill, decap, taps), which the Liberty leaves out."""
    names = []
    for path in sorted((PLATFORM_DIR / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", path.read_text(), re.M | re.S):
            uses = re.findall(r"^\s*USE (\w+) ;", body, re.M)
            if all(use in ("POWER", "GROUND") for use in uses):
                names.append(name)
    return names


def write_models(out_dir, corner="TT"):
    """Cell models from the kit's Liberty, as Verilog for the simulators and JSON for the scan tracer."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    # cells without a function (the clock gates) are skipped, and the project's own model stands in
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty_files(corner))
    script = f"{reads}; write_verilog -noattr {out_dir / 'cells.v'}; write_json {out_dir / 'cells.json'}"
    with open(out_dir / "cells.log", "w") as log:
        subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT, check=True)

    # physical cells are instantiated without pins, so empty modules stand in for them
    modelled = set(json.loads((out_dir / "cells.json").read_text())["modules"])
    stubs = [name for name in physical_cells() if name not in modelled]
    if not stubs:
        raise FileNotFoundError(f"no physical cells found in the LEF of {PLATFORM_DIR}")
    (out_dir / "physical.v").write_text("".join(f"module {name};\nendmodule\n" for name in stubs))
    return out_dir / "cells.v", out_dir / "cells.json"


class Cell:
    def __init__(self, name, module):
        self.name = name
        self.inputs = [port for port, info in module["ports"].items() if info["direction"] == "input"]
        self.outputs = [port for port, info in module["ports"].items() if info["direction"] == "output"]
        self.port_bits = {port: info["bits"] for port, info in module["ports"].items()}
        self.driver = {}
        self.flops = {}
        self.unknown = set()
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in GATES or kind == "$_MUX_":
                self.driver[cell["connections"]["Y"][0]] = cell
            elif kind.startswith("$_DFF") or kind.startswith("$_SDFF"):
                self.flops[cell["connections"]["Q"][0]] = cell
            else:
                self.unknown.add(kind)
        self.sequential = bool(self.flops) or bool(self.unknown)
        self.scan = bool(self.flops) and "SI" in self.inputs and "SE" in self.inputs

    def evaluate(self, bit, values, step):
        """Value of a bit under input values; with step, a flop's output is the state after one clock."""
        if bit in ("0", "1"):
            return int(bit)
        if bit in values:
            return values[bit]
        if bit in self.driver:
            cell = self.driver[bit]
            pins = cell["connections"]
            if cell["type"] == "$_MUX_":
                select = self.evaluate(pins["S"][0], values, step)
                return self.evaluate(pins["B" if select else "A"][0], values, step)
            arguments = [self.evaluate(pins[pin][0], values, step) for pin in GATE_INPUTS if pin in pins]
            return GATES[cell["type"]](*arguments)
        if step and bit in self.flops:
            return self.evaluate(self.flops[bit]["connections"]["D"][0], values, False)
        raise KeyError(f"{self.name}: bit {bit} has no value")

    def output(self, pin, inputs, step=False):
        values = {self.port_bits[name][0]: value for name, value in inputs.items()}
        return self.evaluate(self.port_bits[pin][0], values, step)

    def follows(self, pin, source, fixed=None, step=False):
        """0 or 1 when output pin copies or inverts input source with the other inputs fixed, else None."""
        fixed = dict(fixed or {})
        others = [name for name in self.inputs if name != source and name not in fixed]
        seen = set()
        for mask in range(1 << len(others)):
            for value in (0, 1):
                inputs = dict(fixed, **{name: (mask >> index) & 1 for index, name in enumerate(others)})
                inputs[source] = value
                try:
                    seen.add(self.output(pin, inputs, step) ^ value)
                except KeyError:
                    return None
        return seen.pop() if len(seen) == 1 else None

    def constant(self, pin):
        if self.inputs or self.sequential:
            return None
        try:
            return self.output(pin, {})
        except KeyError:
            return None


def load_cells(json_path):
    modules = json.loads(Path(json_path).read_text())["modules"]
    return {name: Cell(name, module) for name, module in modules.items()}


def main():
    parser = argparse.ArgumentParser(description="write Verilog and JSON models of the kit's cells")
    parser.add_argument("out_dir")
    parser.add_argument("--corner", default="TT")
    args = parser.parse_args()
    try:
        verilog, _ = write_models(args.out_dir, args.corner)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"cell models: {error}", file=sys.stderr)
        return 2
    print(verilog, verilog.with_name("physical.v"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
