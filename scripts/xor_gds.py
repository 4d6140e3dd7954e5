import os
import re
import sys
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db

# settings come from klayout's -rd, or as name=value arguments under Python
arguments = dict(word.split("=", 1) for word in sys.argv[1:] if "=" in word)


def setting(name, default=None):
    value = globals().get(name, arguments.get(name, default))
    if value is None:
        fail(f"no value for {name}")
    return value


def fail(message):
    print(f"xor_gds: {message}", file=sys.stderr)
    sys.exit(2)


platform = "/opt/orfs/flow/platforms/asap7/KLayout"
path_a = setting("a")
path_b = setting("b")
report_path = setting("out")
layer_props = setting("lyp", f"{platform}/asap7.lyp")
technology = setting("lyt", f"{platform}/asap7.lyt")
threads = int(setting("threads", "4"))

# layer names from the kit's layer properties and the DEF layer map of its technology
names = {}
for path in (layer_props, technology):
    if not os.path.isfile(path):
        fail(f"missing layer map {path}")
with open(layer_props) as text:
    for name, number in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(\S+).*?</name>\s*<source>(\d+)/", text.read(), re.S):
        names.setdefault(int(number), name)
with open(technology) as text:
    for name, number in re.findall(r"'([\w.]+)\s*:\s*(\d+)/\d+'", text.read()):
        names.setdefault(int(number), name.split(".")[0])

# V0 and every metal and via above it may change in a metal stepping, and nothing else may
interconnect = re.compile(r"[MV]\d")


def layer_class(number):
    name = names.get(number)
    if name is None:
        return "unmapped", "base"
    return name, "metal" if interconnect.fullmatch(name) else "base"


def load(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.text_enabled = False
    options.properties_enabled = False
    try:
        layout.read(path, options)
    except Exception as error:
        fail(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


for path in (path_a, path_b):
    if not os.path.isfile(path):
        fail(f"missing file {path}")

start = time.time()
layout_a, top_a, layers_a = load(path_a)
layout_b, top_b, layers_b = load(path_b)
if top_a.name != top_b.name:
    fail(f"top cells differ: {top_a.name} in {path_a}, {top_b.name} in {path_b}")

store = db.DeepShapeStore()
store.threads = threads

lines = [f"a: {path_a}", f"b: {path_b}", f"top cell: {top_a.name}", "",
         f"{'layer':<10} {'name':<10} {'class':<6} {'xor shapes':>12}  note"]
print("\n".join(lines), flush=True)
mismatches = []
metal_changed = []
for key in sorted(set(layers_a) | set(layers_b)):
    name, kind = layer_class(key[0])
    label = f"{key[0]}/{key[1]}"
    if key not in layers_a or key not in layers_b:
        where = "a" if key in layers_a else "b"
        lines.append(f"{label:<10} {name:<10} {kind:<6} {'-':>12}  only in {where}")
        mismatches.append(f"{label} {name} (only in {where})")
        print(lines[-1], flush=True)
        continue
    region_a = db.Region(top_a.begin_shapes_rec(layers_a[key]), store)
    region_b = db.Region(top_b.begin_shapes_rec(layers_b[key]), store)
    count = (region_a ^ region_b).count()
    note = ""
    if count and kind == "base":
        note = "must match"
        mismatches.append(f"{label} {name}")
    elif count:
        metal_changed.append(f"{label} {name} ({count})")
    lines.append(f"{label:<10} {name:<10} {kind:<6} {count:>12}  {note}".rstrip())
    print(lines[-1], flush=True)

summary = ["metal and via layers changed: " + (", ".join(metal_changed) or "none")]
if mismatches:
    summary += ["must match but differ: " + ", ".join(mismatches), "XOR FAIL"]
else:
    summary.append("XOR PASS: every layer below V0 matches")
summary.append(f"time {time.time() - start:.1f} s")
print("\n".join(summary))

with open(report_path, "w") as report:
    report.write("\n".join(lines + [""] + summary) + "\n")
sys.exit(1 if mismatches else 0)
