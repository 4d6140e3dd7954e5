#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
LEVELS = ("ctx_lane", "ctx_store", "ctx_top")
FIGURES = ("setup_ps", "setup_tns_ps", "hold_ps", "hold_tns_ps", "unconstrained")


# one corner a session, since several corners in one session mix the clock latencies that the constraints measure
def session(build, out, mode, corner, timeout, stitched):
    folder = os.path.join(out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    result = os.path.join(folder, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, CORNER=corner, MODE=mode, BUILD=build, OUT=folder, STITCHED=stitched)
    with open(os.path.join(folder, "sta.log"), "w") as log:
        try:
            code = subprocess.run(["sta", "-no_splash", "-exit", "scripts/flat_timing.tcl"], env=environment,
                                  stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return {"error": f"timed out after {timeout} s"}
    values = {"netlist": []}
    if os.path.exists(result):
        for line in open(result):
            key, _, value = line.rstrip("\n").partition(" ")
            if key == "netlist":
                values["netlist"].append(value)
            else:
                values[key] = value
    if code != 0 or "done" not in values:
        return {"error": f"sta stopped (exit {code}), see {folder}/sta.log"}
    return values


# the ECO stage's parasitics where a level has one, as for its netlist in flat_timing.tcl
def last_spef(build, level):
    for stage in ("6_eco", "5_route"):
        path = os.path.join(build, level, stage + ".spef")
        if os.path.exists(path):
            return path
    return os.path.join(build, level, "5_route.spef")


def main():
    parser = argparse.ArgumentParser(description="flat timing of ctx_top and its partitions")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    arguments = parser.parse_args()
    if shutil.which("sta") is None:
        print("FAIL sta is not on PATH")
        return 1

    # once every level is routed, each net that crosses a partition's edge gets the wire of all its parts
    spefs = {level: last_spef(arguments.build, level) for level in LEVELS}
    stitched = ""
    if all(os.path.exists(path) for path in spefs.values()):
        stitched = os.path.join(arguments.out, "stitched")
        command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "spef_stitch.py"),
                   "--top", spefs["ctx_top"], "--out", stitched]
        for level in LEVELS[:-1]:
            command += ["--partition", level, spefs[level]]
        code = subprocess.run(command).returncode
        if code != 0:
            print(f"FAIL the partitions' parasitics could not be joined to the top's (exit {code})")
            print("flat timing failed: 1 failures")
            return 1
    else:
        print("note: not every level is routed, so nets that cross a partition's edge have only their driver's part")

    runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {run: pool.submit(session, arguments.build, arguments.out, *run, arguments.timeout, stitched)
                   for run in runs}
        results = {run: future.result() for run, future in futures.items()}

    failures = []
    unrouted = {"no_parasitics": set(), "no_clock_tree": set()}
    netlists = set()
    print(f"{'mode':6} {'corner':6} {'setup':>9} {'TNS':>12} {'hold':>9} {'TNS':>12} {'unconstrained':>14}")
    for (mode, corner), values in results.items():
        if "error" in values:
            failures.append(f"{mode} {corner}: {values['error']}")
            print(f"{mode:6} {corner:6} {values['error']}")
            continue
        try:
            figures = {key: float(values[key]) for key in FIGURES}
        except (KeyError, ValueError):
            failures.append(f"{mode} {corner}: figures unread in {arguments.out}/{mode}_{corner}/result.txt")
            continue
        print(f"{mode:6} {corner:6} {figures['setup_ps']:9.2f} {figures['setup_tns_ps']:12.2f}"
              f" {figures['hold_ps']:9.2f} {figures['hold_tns_ps']:12.2f} {int(figures['unconstrained']):14d}")
        for check in ("setup", "hold"):
            if figures[check + "_ps"] < 0:
                failures.append(f"{mode} {corner}: {check} slack {figures[check + '_ps']:.2f} ps")
        if figures["unconstrained"] > 0:
            failures.append(f"{mode} {corner}: {int(figures['unconstrained'])} unconstrained endpoints")
        for key, found in unrouted.items():
            found.update(item for item in values.get(key, "").split(",") if item)
        netlists.update(values["netlist"])

    print(f"slack in ps; worst paths in {arguments.out}/MODE_CORNER/")
    for netlist in sorted(netlists):
        print("netlist " + netlist)
    if unrouted["no_parasitics"]:
        failures.append("no parasitics for " + ", ".join(sorted(unrouted["no_parasitics"])))
    if unrouted["no_clock_tree"]:
        failures.append("no clock tree in " + ", ".join(sorted(unrouted["no_clock_tree"])))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print(f"flat timing failed: {len(failures)} failures")
        return 1
    print("flat timing passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
