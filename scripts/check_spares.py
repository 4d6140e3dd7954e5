#!/usr/bin/env python3
import math
import os
import re
import sys

USAGE = "usage: check_spares.py LEVEL DEF [BLOCK_LEF...]"

PLATFORM = "/opt/orfs/flow/platforms/asap7"
CLOCKS = {"ctx_lane": ("clk",), "ctx_store": ("clk",), "ctx_top": ("clk", "pclk")}
BLOCKS = {"ctx_lane": (), "ctx_store": (), "ctx_top": ("ctx_lane", "ctx_store")}
SHARE = 2.0
REACH = 40.0
STEP = 2.0
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)")
UNCOUNTED = ("FILLER", "TAPCELL", "DECAP")
CLOCK_CELLS = {"BUF": "A", "INV": "A", "HB": "A", "CKINV": "A", "ICG": "CLK"}
SKIPPED = ("VIAS", "SPECIALNETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES",
           "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES")
HEADERS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID")

failures = []


class ParseError(Exception):
    pass


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def passed(message):
    print("ok   " + message)


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                macros[macro] = {"size": None, "class": None, "pins": {}}
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                try:
                    size = (float(words[1]), float(words[3]))
                except ValueError:
                    raise ParseError(f"{path}:{number}: bad SIZE")
                if macro is not None:
                    macros[macro]["size"] = size
                elif site is not None:
                    sites[site] = size
            elif macro is None:
                if words[0] == "END" and len(words) == 2 and words[1] == site:
                    site = None
            elif words[0] == "CLASS" and pin is None and macros[macro]["class"] is None:
                macros[macro]["class"] = words[1]
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macros[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    if macros[macro]["size"] is None:
                        raise ParseError(f"{path}:{number}: macro {macro} has no SIZE")
                    macro = None
    return macros, sites


def read_def(path):
    design = {"units": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    counts = {}
    section = None
    statement = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        try:
            if section is None:
                section = header_line(design, counts, words)
            elif words == ["END", section]:
                if statement is not None:
                    raise ParseError(f"statement left open before END {section}")
                if section in ("COMPONENTS", "PINS", "NETS") and len(design[section.lower()]) != counts[section]:
                    raise ParseError(f"{section} holds {len(design[section.lower()])} items, "
                                     f"its header says {counts[section]}")
                section = None
            elif section in SKIPPED:
                continue
            else:
                if words[0] == "-":
                    if statement is not None:
                        raise ParseError("statement starts before the last one ended")
                    statement = []
                elif statement is None:
                    raise ParseError("line outside a statement")
                elif section == "NETS" and words[0] not in ("+", "NEW", "("):
                    raise ParseError("unexpected net line")
                statement += words
                if statement[-1] == ";":
                    parse_statement(design, section, statement)
                    statement = None
        except (ParseError, ValueError, IndexError) as error:
            raise ParseError(f"{path}:{number}: {error}: {line[:120]}")
    if section is not None or "END DESIGN" not in counts:
        raise ParseError(f"{path}: ends inside {section or 'the design'}")
    if design["units"] is None:
        raise ParseError(f"{path}: no UNITS")
    return design


def header_line(design, counts, words):
    keyword = words[0]
    if words[-1] != ";" and keyword not in SKIPPED + ("COMPONENTS", "PINS", "NETS", "END"):
        raise ParseError("header line without ;")
    if keyword in HEADERS or keyword == "DIEAREA":
        return None
    if keyword == "UNITS":
        if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 5:
            raise ParseError("bad UNITS")
        design["units"] = float(words[3])
        return None
    if keyword == "ROW":
        # ROW name site x y orient DO columns BY rows STEP dx dy ;
        if len(words) != 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            raise ParseError("bad ROW")
        design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                               int(words[11]), int(words[12])))
        return None
    if keyword in SKIPPED + ("COMPONENTS", "PINS", "NETS"):
        if keyword != "PROPERTYDEFINITIONS":
            if len(words) != 3 or words[2] != ";":
                raise ParseError(f"bad {keyword} header")
            counts[keyword] = int(words[1])
        return keyword
    if words == ["END", "DESIGN"]:
        counts["END DESIGN"] = 0
        return None
    raise ParseError("unknown line")


def parse_statement(design, section, words):
    name = words[1]
    if section == "COMPONENTS":
        if len(words) < 4:
            raise ParseError("short component")
        master = words[2]
        location = None
        index = 3
        while words[index] != ";":
            if words[index] != "+":
                raise ParseError(f"component {name}: '{words[index]}' where + was due")
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ParseError(f"component {name}: bad location")
                location = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            elif key == "UNPLACED":
                index += 2
            elif key in ("SOURCE", "WEIGHT"):
                index += 3
            else:
                raise ParseError(f"component {name}: unknown attribute {key}")
        if location is None:
            raise ParseError(f"component {name} is not placed")
        design["components"][name] = (master, location)
    elif section == "PINS":
        direction = None
        for index, word in enumerate(words):
            if word == "DIRECTION":
                direction = words[index + 1]
        design["pins"][name] = direction
    elif section == "NETS":
        terms = []
        index = 2
        while words[index] not in ("+", ";"):
            if words[index] != "(" or words[index + 3] != ")":
                raise ParseError(f"net {name}: bad connection")
            terms.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = terms


def cell_box(library, master, location, units):
    width, height = library[master]["size"]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def check(level, def_path, extra_lefs):
    lefs = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [f"{PLATFORM}/lef/fakeregfile_128x64.lef", f"{PLATFORM}/lef/fakeram7_64x256.lef"]
    # block views from the same build folder as the DEF, unless given
    build = os.path.dirname(os.path.dirname(os.path.abspath(def_path)))
    lefs += extra_lefs or [os.path.join(build, block, "views", f"{block}.lef") for block in BLOCKS[level]]
    for path in lefs + [def_path]:
        if not os.path.isfile(path):
            fail(f"{level}: missing {path}")
            return
    try:
        library, sites = read_lefs(lefs)
        design = read_def(def_path)
    except ParseError as error:
        fail(f"{level}: {error}")
        return
    units = design["units"]
    components = design["components"]

    unknown = sorted({master for master, _ in components.values() if master not in library})
    if unknown:
        fail(f"{level}: masters without LEF: {', '.join(unknown[:5])}")
        return
    loose = sorted({term[0] for terms in design["nets"].values() for term in terms
                    if term[0] != "PIN" and term[0] not in components})
    if loose:
        fail(f"{level}: nets name {len(loose)} cells that are not components, such as {loose[0]}")
        return

    clusters = {}
    for name in components:
        match = SPARE.fullmatch(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(name)
    if not clusters:
        fail(f"{level}: no spare cells (spare_<cluster>_<cell>) in {def_path}")
        return

    check_area(level, library, components, clusters)
    check_reach(level, design, library, sites, clusters)
    check_connections(level, design, library, clusters)


def check_area(level, library, components, clusters):
    spare_area = other_area = 0.0
    spare_cells = 0
    for name, (master, _) in components.items():
        if library[master]["class"] == "BLOCK" or master.startswith(UNCOUNTED):
            continue
        width, height = library[master]["size"]
        if SPARE.fullmatch(name):
            if not master.startswith("TIE"):
                spare_area += width * height
                spare_cells += 1
        else:
            other_area += width * height
    share = 100.0 * spare_area / other_area if other_area else 0.0
    passed(f"{level}: standard cell area {other_area:.1f} um2 without spares, fill, taps and decaps")
    message = (f"{level}: spare area {spare_area:.1f} um2 in {spare_cells} cells of {len(clusters)} clusters, "
               f"{share:.2f}% (at least {SHARE:.0f}%)")
    if share < SHARE:
        fail(message)
    else:
        passed(message)


def check_reach(level, design, library, sites, clusters):
    units = design["units"]
    components = design["components"]
    blocks = [cell_box(library, master, location, units) for master, location in components.values()
              if library[master]["class"] == "BLOCK"]

    # cluster centres and radii over the cell centres
    centres = []
    radius_max = 0.0
    for names in clusters.values():
        points = []
        for name in names:
            master, location = components[name]
            x0, y0, x1, y1 = cell_box(library, master, location, units)
            points.append(((x0 + x1) / 2, (y0 + y1) / 2))
        cx = sum(x for x, _ in points) / len(points)
        cy = sum(y for _, y in points) / len(points)
        radius = max(math.dist((cx, cy), point) for point in points)
        radius_max = max(radius_max, radius)
        centres.append((cx, cy, radius, points))
    passed(f"{level}: widest cluster reaches {radius_max:.1f} um from its centre")

    samples = 0
    worst = (0.0, None)
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        if site not in sites:
            fail(f"{level}: row site {site} has no LEF")
            return
        width, height = sites[site]
        x0 = x / units
        x1 = x0 + (columns - 1) * step_x / units + width if columns > 1 else x0 + width
        y0 = y / units
        y1 = y0 + (rows - 1) * step_y / units + height if rows > 1 else y0 + height
        for sy in frange(y0 + height / 2, y1, height):
            for sx in frange(x0, x1, STEP, end=True):
                if any(bx0 <= sx <= bx1 and by0 <= sy <= by1 for bx0, by0, bx1, by1 in blocks):
                    continue
                samples += 1
                distance = reach(centres, sx, sy)
                if distance > worst[0]:
                    worst = (distance, (sx, sy))
    if not samples:
        fail(f"{level}: no row points outside the blocks")
        return
    distance, point = worst
    message = (f"{level}: {samples} row points at most {STEP:.0f} um apart, the farthest {distance:.1f} um "
               f"from every cell of its nearest cluster, at ({point[0]:.1f}, {point[1]:.1f}) "
               f"(at most {REACH:.0f} um)")
    if distance > REACH:
        fail(message)
    else:
        passed(message)


def frange(start, stop, step, end=False):
    count = max(1, math.ceil((stop - start) / step - 1e-9))
    if end:
        return [start + (stop - start) * index / count for index in range(count + 1)]
    return [start + step * index for index in range(count) if start + step * index < stop]


# the whole cluster must be in reach, so a cluster counts by its farthest cell
def reach(centres, x, y):
    bound = min(math.hypot(cx - x, cy - y) + radius for cx, cy, radius, _ in centres)
    best = bound
    for cx, cy, radius, points in centres:
        if math.hypot(cx - x, cy - y) - radius < best:
            best = min(best, max(math.hypot(px - x, py - y) for px, py in points))
    return best


def check_connections(level, design, library, clusters):
    components = design["components"]
    pin_net = {}
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                direction = design["pins"].get(pin)
                if direction is None:
                    fail(f"{level}: net {net} names port {pin}, which has no direction")
                    return
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append((instance, pin))
                continue
            direction = library[components[instance][0]]["pins"].get(pin, {}).get("direction")
            if direction is None:
                fail(f"{level}: net {net} names {instance}/{pin}, which its LEF lacks")
                return
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def source(net, through):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = components[driver[0]][0]
            cell = next((prefix for prefix in through if master.startswith(prefix)), None)
            if cell is None:
                return driver
            net = pin_net.get((driver[0], through[cell]))
        return None

    # the scan enable reaches a spare through buffers and pairs of inverters that repair adds
    def enable_source(net):
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return None if inverted else driver
            master = components[driver[0]][0]
            if master.startswith(("INV", "CKINV")):
                inverted = not inverted
            elif not master.startswith(("BUF", "HB")):
                return driver
            net = pin_net.get((driver[0], "A"))
        return None

    # flops reached from each scan input through SI and QN, across buffers and inverters
    on_chain = set()
    for port, direction in design["pins"].items():
        if direction != "INPUT" or not port.startswith("scan_in"):
            continue
        nets = [pin_net.get(("PIN", port))]
        while nets:
            net = nets.pop()
            for instance, pin in loads.get(net, []):
                if instance == "PIN" or instance in on_chain:
                    continue
                master = components[instance][0]
                if pin == "SI" and master.startswith("SDF"):
                    on_chain.add(instance)
                    nets.append(pin_net.get((instance, "QN")))
                elif pin == "A" and master.startswith(("BUF", "INV", "HB", "CKINV")):
                    nets.append(pin_net.get((instance, "Y")))

    spare_flops = {}
    untied = []
    for names in clusters.values():
        ties = {name for name in names if components[name][0].startswith("TIELO")}
        for name in names:
            master = components[name][0]
            if master.startswith("TIE"):
                continue
            if master.startswith("SDF"):
                clock = source(pin_net.get((name, "CLK")), CLOCK_CELLS)
                spare_flops[name] = clock[1] if clock and clock[0] == "PIN" else None
                inputs = ["D"]
                if enable_source(pin_net.get((name, "SE"))) != ("PIN", "scan_en"):
                    untied.append(f"{name}/SE")
            else:
                inputs = [pin for pin, item in library[master]["pins"].items()
                          if item["direction"] == "INPUT" and item["use"] == "SIGNAL"]
            for pin in inputs:
                driver = drivers.get(pin_net.get((name, pin)))
                if driver is None or driver[0] not in ties:
                    untied.append(f"{name}/{pin}")

    for clock in CLOCKS[level]:
        flops = [name for name, traced in spare_flops.items() if traced == clock]
        chained = [name for name in flops if name in on_chain]
        driven = [name for name in flops if drivers.get(pin_net.get((name, "SI"))) is not None]
        driving = [name for name in flops if loads.get(pin_net.get((name, "QN")))]
        message = (f"{level}: {len(flops)} spare flops on {clock}, {len(chained)} on scan chains, "
                   f"{len(driven)} with SI driven, {len(driving)} with QN driving")
        if not flops or len(chained) != len(flops) or len(driven) != len(flops) or len(driving) != len(flops):
            fail(message)
        else:
            passed(message)
    stray = sorted(name for name, traced in spare_flops.items() if traced not in CLOCKS[level])
    if stray:
        fail(f"{level}: {len(stray)} spare flops on no clock of the level, such as {stray[0]}")
    if untied:
        fail(f"{level}: {len(untied)} spare inputs not tied low in their cluster or off scan_en, "
             f"such as {untied[0]}")
    else:
        passed(f"{level}: every spare input tied low in its cluster, every SE on scan_en")


def main(arguments):
    if len(arguments) < 2 or arguments[0] not in CLOCKS:
        print(USAGE)
        return 2
    check(arguments[0], arguments[1], arguments[2:])
    print(f"{len(failures)} failures" if failures else "all spare checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
