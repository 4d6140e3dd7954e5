#!/usr/bin/env python3
import glob
import os
import re
import subprocess
import sys

USAGE = """usage: check_layout.py LEVEL DEF     a placed or routed level and the flow's settings
       check_layout.py --settings     the flow's settings alone"""

PLATFORM = "/opt/orfs/flow/platforms/asap7"
LEVELS = ("ctx_lane", "ctx_store", "ctx_top")

# floorplan targets: utilization of cells and macros over the core in percent, with the points allowed under and over
# it, and the outlines derived from it in um
UTILIZATION = {"ctx_lane": (62, 4, 1), "ctx_store": (56, 4, 1)}
OUTLINES = {"ctx_lane": (120.096, 149.04), "ctx_store": (470.016, 131.76)}
GEOMETRY = "flow/geometry.tcl"
TOP_UTILIZATION_MAX = 90
KEEP_OUT = (1.08, 0.54)
CHANNEL_MAX = 12.0
ORIENTATIONS = {"N", "FN", "S", "FS"}
TOP_LAYER = {"ctx_lane": "M5", "ctx_store": "M5", "ctx_top": "M7"}
CHAINS = {
    "ctx_lane": {0: "clk", 1: "clk"},
    "ctx_store": {0: "clk", 1: "clk"},
    "ctx_top": {10: "clk", 11: "pclk"},
}
SIDES = {
    "ctx_lane": [
        ("disp_out_*", "east"), ("disp_credit_in*", "east"), ("disp_*", "west"),
        ("*", "south"),
    ],
    "ctx_store": [("*", "north")],
    "ctx_top": [
        ("cand_*", "west"), ("pass_in*", "west"),
        ("pass_out*", "east"), ("dec_*", "east"),
        ("*", "north"),
    ],
}
PIN_LAYERS = {
    "ctx_lane": [("restore_*", "M5"), ("save_*", "M5"), ("disp_*", "M4")],
    "ctx_store": [("restore_*", "M5"), ("save_*", "M5")],
    "ctx_top": [("pass_*", "M6")],
}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def passed(message):
    print("ok   " + message)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def make_variable(name):
    result = subprocess.run(["make", "-s", "--no-print-directory", "print-" + name],
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


def check_settings():
    for level in LEVELS:
        layers = make_variable("LAYERS_" + level)
        top = layers.split("-")[-1]
        if top != TOP_LAYER[level]:
            fail(f"{level}: routing layers {layers}, top layer must be {TOP_LAYER[level]}")
        else:
            passed(f"{level}: routing layers {layers}")

        chains = re.findall(r"\{(\w+) (\d+)\}", make_variable("CHAINS_" + level))
        wanted = CHAINS[level]
        found = {int(index): clock for clock, index in chains}
        if found != wanted:
            fail(f"{level}: scan chains {found}, expected {wanted}")
        else:
            passed(f"{level}: scan chains {found}")

    for script in sorted(glob.glob("flow/*/floorplan.tcl")):
        text = open(script).read()
        turned = [o for o in re.findall(r"-orientation (\S+)", text) if o not in ("R0", "MY", "MX", "R180")]
        if turned:
            fail(f"{script}: macro orientations {turned}")
        else:
            passed(f"{script}: macros only R0, MY, MX or R180")

    for script, level in (("flow/pdn_partition.tcl", "ctx_lane"), ("flow/pdn_top.tcl", "ctx_top")):
        layers = re.findall(r"add_pdn_stripe .*-layer (\S+)", open(script).read())
        highest = max(layers, key=layer_number)
        if highest != TOP_LAYER[level]:
            fail(f"{script}: straps reach {highest}, expected {TOP_LAYER[level]}")
        else:
            passed(f"{script}: straps up to {highest}")

    check_geometry()


def check_geometry():
    settings = dict(re.findall(r"^set (\w+) (\S+)$", open(GEOMETRY).read(), re.MULTILINE))
    for level, outline in OUTLINES.items():
        block = level.split("_")[1]
        names = (f"{block}_width", f"{block}_height")
        try:
            found = tuple(float(settings[name]) for name in names)
        except (KeyError, ValueError):
            fail(f"{GEOMETRY}: no numbers for {' and '.join(names)}")
            continue
        if any(abs(a - b) > 0.0005 for a, b in zip(found, outline)):
            fail(f"{GEOMETRY}: {level} outline {found[0]} x {found[1]}, derived {outline[0]} x {outline[1]}")
        else:
            passed(f"{GEOMETRY}: {level} outline {found[0]} x {found[1]}")


def read_lef(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "places": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "RECT" and pin is not None and pin not in macros[name]["places"]:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                macros[name]["places"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def statements(section):
    text = " ".join(section)
    for item in text.split(" ;"):
        item = item.strip()
        if item.startswith("- "):
            yield item[2:]


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "die": None, "rows": []}
    units = 1000.0
    section = None
    lines = []
    for raw in open(path):
        line = raw.strip().replace("\\", "")
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif line.startswith("ROW "):
                words = line.split()
                x, y = float(words[3]) / units, float(words[4]) / units
                design["rows"].append((x, y, x + int(words[7]) * float(words[11]) / units))
            for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                if re.match(name + r" \d+", line):
                    section = name
                    lines = []
        elif line.startswith("END " + section):
            parse_section(design, section, lines, units)
            section = None
        else:
            lines.append(line)
    return design


def parse_section(design, section, lines, units):
    for item in statements(lines):
        words = item.split()
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4)) if placed else None
            design["components"][words[0]] = (words[1], location)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            if layer and placed:
                x = float(placed.group(2)) / units
                y = float(placed.group(3)) / units
                design["pins"][words[0]] = (layer.group(1), x, y)
            else:
                design["pins"][words[0]] = None
        elif section == "NETS":
            design["nets"][words[0]] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        elif section == "SPECIALNETS":
            design["special"] += re.findall(r"(?:ROUTED|NEW) (M\d+) ", item)


def check_layout(level, def_path):
    lefs = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [f"{PLATFORM}/lef/fakeregfile_128x64.lef", f"{PLATFORM}/lef/fakeram7_64x256.lef"]
    if level == "ctx_top":
        lefs += [f"build/{block}/views/{block}.lef" for block in ("ctx_lane", "ctx_store")]
    for path in lefs + [def_path]:
        if not os.path.isfile(path):
            fail(f"{level}: missing {path}")
            return
    library = read_lef(lefs)
    design = read_def(def_path)
    if not design["die"] or len(design["die"]) != 4:
        fail(f"{level}: no die area in {def_path}")
        return
    components = design["components"]
    unknown = sorted({master for master, _ in components.values() if master not in library})
    if unknown:
        fail(f"{level}: masters without LEF: {unknown[:5]}")
        return
    unplaced = [name for name, (_, location) in components.items() if location is None]
    if unplaced:
        fail(f"{level}: {len(unplaced)} unplaced cells, such as {unplaced[0]}")

    macros = {name: item for name, item in components.items() if library[item[0]]["class"] == "BLOCK"}
    cells = {name: item for name, item in components.items() if name not in macros}
    check_outline(level, design)
    check_utilization(level, design, library, macros, cells)
    check_keep_outs(level, library, macros, cells)
    check_orientations(level, macros)
    check_pins(level, design)
    check_chains(level, design, library)
    check_layers(level, design)
    if level == "ctx_top":
        check_links(library, macros)
        check_channels(library, macros)


def box(library, master, location):
    width, height = library[master]["size"]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(level, design):
    if level not in OUTLINES:
        return
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    wanted = OUTLINES[level]
    if die[0] != 0 or die[1] != 0 or abs(width - wanted[0]) > 0.0005 or abs(height - wanted[1]) > 0.0005:
        fail(f"{level}: die {width:.3f} x {height:.3f} at ({die[0]:.3f}, {die[1]:.3f}), "
             f"derived outline {wanted[0]} x {wanted[1]} at the origin")
    else:
        passed(f"{level}: die {width:.3f} x {height:.3f}")


def check_utilization(level, design, library, macros, cells):
    rows = design["rows"]
    if not rows:
        fail(f"{level}: no rows in the DEF")
        return
    height = 0.27
    x0 = min(row[0] for row in rows)
    x1 = max(row[2] for row in rows)
    ys = [row[1] for row in rows]
    core = (x1 - x0) * (max(ys) + height - min(ys))
    # fill and decap cells of a routed level count as free space, as in the layout tool's own report
    counted = [m for m, _ in list(macros.values()) + list(cells.values()) if library[m]["class"] != "CORE SPACER"]
    area = sum(library[m]["size"][0] * library[m]["size"][1] for m in counted)
    utilization = 100.0 * area / core
    if level in UTILIZATION:
        target, under, over = UTILIZATION[level]
        if not target - under <= utilization <= target + over:
            fail(f"{level}: utilization {utilization:.1f}%, target {target}% from {under} points under to {over} over")
        else:
            passed(f"{level}: utilization {utilization:.1f}% (target {target}%)")
    elif utilization > TOP_UTILIZATION_MAX:
        fail(f"{level}: utilization {utilization:.1f}%, above {TOP_UTILIZATION_MAX}%")
    else:
        passed(f"{level}: utilization {utilization:.1f}%")


def check_keep_outs(level, library, macros, cells):
    halos = []
    for master, location in macros.values():
        x0, y0, x1, y1 = box(library, master, location)
        halos.append((x0 - KEEP_OUT[0] + 0.01, y0 - KEEP_OUT[1] + 0.01, x1 + KEEP_OUT[0] - 0.01, y1 + KEEP_OUT[1] - 0.01))
    inside = []
    for name, (master, location) in cells.items():
        if location is None:
            continue
        x0, y0, x1, y1 = box(library, master, location)
        for hx0, hy0, hx1, hy1 in halos:
            if x0 < hx1 and x1 > hx0 and y0 < hy1 and y1 > hy0:
                inside.append(name)
                break
    if inside:
        fail(f"{level}: {len(inside)} cells inside a macro keep-out, such as {inside[0]}")
    else:
        passed(f"{level}: no cell inside the {KEEP_OUT[0]} x {KEEP_OUT[1]} um keep-out of {len(macros)} macros")


def check_orientations(level, macros):
    turned = {name: location[2] for name, (_, location) in macros.items() if location[2] not in ORIENTATIONS}
    if turned:
        name = sorted(turned)[0]
        fail(f"{level}: {len(turned)} macros turned, such as {name} ({turned[name]})")
        return
    pairs = {}
    for name, (master, location) in macros.items():
        group = re.search(r"\[(\d+)\]", name)
        if master.startswith("fake") and group:
            pairs.setdefault(group.group(1), []).append(location[2])
    wanted = {"ctx_lane": ["FN", "N"], "ctx_store": ["FN", "FS", "N", "S"]}.get(level)
    odd = [group for group, orientations in pairs.items() if wanted and sorted(orientations) != wanted]
    if odd:
        fail(f"{level}: slot or group {odd[0]} has macros {sorted(pairs[odd[0]])}, expected {wanted}")
    else:
        passed(f"{level}: {len(macros)} macros in R0, MY, MX or R180, mirrored in pairs")


def side_of(design, x, y):
    die = design["die"]
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def check_pins(level, design):
    wrong = []
    layers = []
    for name, pin in design["pins"].items():
        if pin is None or name in ("VDD", "VSS"):
            continue
        layer, x, y = pin
        side = next(side for pattern, side in SIDES[level] if matches(pattern, name))
        if side_of(design, x, y) != side:
            wrong.append(f"{name} on {side_of(design, x, y)}, not {side}")
        for pattern, wanted in PIN_LAYERS[level]:
            if matches(pattern, name) and layer != wanted:
                layers.append(f"{name} on {layer}, not {wanted}")
    unplaced = [name for name, pin in design["pins"].items() if pin is None and name not in ("VDD", "VSS")]
    if unplaced:
        fail(f"{level}: {len(unplaced)} pins unplaced, such as {unplaced[0]}")
    if wrong:
        fail(f"{level}: {len(wrong)} pins on the wrong side, such as {wrong[0]}")
    if layers:
        fail(f"{level}: {len(layers)} pins on the wrong layer, such as {layers[0]}")
    if not (unplaced or wrong or layers):
        passed(f"{level}: {len(design['pins'])} pins on their sides and layers")


def check_chains(level, design, library):
    components = design["components"]
    pin_net = {}
    loads = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            pin_net[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    drivers = {}
    for net, terms in loads.items():
        for instance, pin in terms:
            if instance == "PIN":
                drivers.setdefault(net, ("PIN", pin))
            elif library[components[instance][0]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = components[instance][0]
            if master.startswith("ICG"):
                net = pin_net.get((instance, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = pin_net.get((instance, "A"))
            else:
                return None
        return None

    # repair may put buffers or inverter pairs between a flop and the next one's scan input
    def next_flops(net):
        found = []
        nets = [net]
        while nets:
            for instance, pin in loads.get(nets.pop(), []):
                if pin == "SI":
                    found.append(instance)
                elif instance != "PIN" and pin == "A" and components[instance][0].startswith(("BUF", "INV")):
                    nets.append(pin_net.get((instance, "Y")))
        return found

    def buffered(net):
        nets = []
        for instance, pin in loads.get(net, []):
            if instance != "PIN" and pin == "A" and components[instance][0].startswith(("BUF", "INV")):
                out = pin_net.get((instance, "Y"))
                nets += [out] + buffered(out)
        return nets

    flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    seen = set()
    for index, wanted_clock in CHAINS[level].items():
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            following = next_flops(net)
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                fail(f"{level}: chain {index} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
        if not chain:
            fail(f"{level}: chain {index} has no flops from scan_in[{index}]")
            continue
        end = pin_net.get((chain[-1], "QN"))
        out = pin_net.get(("PIN", f"scan_out[{index}]"))
        gate = drivers.get(out, (None, None))[0]
        while gate not in (None, "PIN") and components[gate][0].startswith(("BUF", "INV")):
            gate = drivers.get(pin_net.get((gate, "A")), (None, None))[0]
        if gate is None or gate == "PIN" or pin_net.get((gate, "A")) not in (end, *buffered(end)):
            fail(f"{level}: chain {index} does not reach scan_out[{index}]")
        clocks = {clock_of(flop) for flop in chain}
        if clocks != {wanted_clock}:
            fail(f"{level}: chain {index} has clocks {sorted(str(c) for c in clocks)}, expected {wanted_clock}")
        else:
            passed(f"{level}: chain {index} of {len(chain)} flops on {wanted_clock}")
    left = flops - seen
    if left:
        fail(f"{level}: {len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    else:
        passed(f"{level}: every one of {len(flops)} scan flops on a chain")


def check_links(library, macros):
    # every data pin of a link lies over the quarter of the store that holds its group (bit b of lane l belongs to group
    # (b mod 128) / 32), and the lanes' requests, tables, valids and grants over the middle gap, within 10 um of the centre
    stores = [item for item in macros.values() if item[0] == "ctx_store"]
    lanes = [item for item in macros.values() if item[0] == "ctx_lane"]
    if len(stores) != 1 or len(lanes) != 4:
        fail("ctx_top: expected one store and four lanes as blocks")
        return
    store_width = library["ctx_store"]["size"][0]
    astray = []
    compared = 0
    for pin, (x, _) in library["ctx_store"]["places"].items():
        bus = re.fullmatch(r"(restore|save)_(\w+?)\[(\d+)\]", pin)
        if not bus:
            continue
        bit = int(bus.group(3))
        width = {"data": 128, "table": 4}.get(bus.group(2), 1)
        compared += 1
        if width == 128:
            group = (bit % 128) // 32
            inside = group * store_width / 4 <= x <= (group + 1) * store_width / 4
        else:
            inside = abs(x - store_width / 2) <= 10
        if not inside:
            astray.append(pin)
    # per lane: two data buses, two tables, five controls, the restore mask, block and last flag
    expected = 4 * (2 * 128 + 2 * 4 + 5 + 16 + 4 + 1)
    if compared != expected:
        fail(f"ctx_top: {compared} store link pins found, expected {expected}")
    elif astray:
        fail(f"ctx_top: {len(astray)} store link pins away from their group or the middle gap, such as {astray[0]}")
    else:
        passed(f"ctx_top: {compared} store link pins over their groups and the middle gap")


def check_channels(library, macros):
    # nearest block to the right and above each block
    boxes = [box(library, master, location) for master, location in macros.values()]
    gaps = []
    for first in boxes:
        right = [second[0] - first[2] for second in boxes
                 if second[0] >= first[2] and min(first[3], second[3]) > max(first[1], second[1])]
        above = [second[1] - first[3] for second in boxes
                 if second[1] >= first[3] and min(first[2], second[2]) > max(first[0], second[0])]
        gaps += [min(side) for side in (right, above) if side]
    wide = [gap for gap in gaps if gap > CHANNEL_MAX + 1e-6]
    if not gaps:
        fail("ctx_top: no channel found between the blocks")
    elif wide:
        fail(f"ctx_top: channel of {max(wide):.3f} um between blocks, above {CHANNEL_MAX} um")
    else:
        passed(f"ctx_top: {len(gaps)} channels between blocks, the widest {max(gaps):.3f} um")


def check_layers(level, design):
    highest = layer_number(TOP_LAYER[level])
    pins = [name for name, pin in design["pins"].items() if pin and layer_number(pin[0]) > highest]
    straps = sorted({layer for layer in design["special"] if layer_number(layer) > highest})
    if pins or straps:
        fail(f"{level}: above {TOP_LAYER[level]}: pins {pins[:3]}, supply wires {straps}")
    else:
        passed(f"{level}: pins and supply wires at or below {TOP_LAYER[level]}")


def main(arguments):
    if arguments == ["--settings"]:
        check_settings()
    elif len(arguments) == 2 and arguments[0] in LEVELS:
        check_settings()
        check_layout(*arguments)
    else:
        print(USAGE)
        return 1
    print(f"{len(failures)} failures" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
