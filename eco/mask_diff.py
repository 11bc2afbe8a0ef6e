import argparse
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--move-one", metavar="LAYER",
                    help="move one shape of this layer by one site in a copy of the second layout first")
args = parser.parse_args()
started = time.time()

# LAYER MAP
# Every layer and purpose of the kit's layer properties is compared. The metal and via layers are the
# routing layers of the kit's technology LEF and the cuts above the first of them. Every other layer
# must be equal in both layouts.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
properties = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyp")
technology = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")

names = {}
with open(properties) as handle:
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", handle.read()):
        names.setdefault((int(layer), int(datatype)), name)

back_end = []
with open(technology) as handle:
    for name, kind in re.findall(r"^LAYER\s+(\S+)\s+TYPE\s+(\w+)", handle.read(), re.MULTILINE):
        if kind == "ROUTING" or (kind == "CUT" and back_end):
            back_end.append(name)

base_names = {name.split(".")[0] for name in names.values()}
if not {"Activ", "GatPoly", "Cont"} <= base_names or not {"Metal1", "Via1", "TopMetal2"} <= set(back_end):
    sys.exit(f"mask_diff: the layer map was not read from {properties} and {technology}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


before, before_top = read(args.before)
after, after_top = read(args.after)
if before.dbu != after.dbu:
    sys.exit("mask_diff: the layouts have different database units")
if before_top.name != after_top.name:
    sys.exit(f"mask_diff: top cells {before_top.name} and {after_top.name} differ")

# FAULT
# As in gds_xor.py: one instance of a logic cell gets its own copy of its cell, with one shape of the
# layer moved by one site (0.48 um).
passive = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
if args.move_one:
    pair = next((pair for pair, name in names.items() if name == f"{args.move_one}.drawing"), None)
    target = after.find_layer(*pair) if pair else None
    if target is None:
        sys.exit(f"mask_diff: no layer {args.move_one} in {args.after}")
    for instance in after_top.each_inst():
        cell = after.cell(instance.cell_index)
        if not passive.match(cell.name) and not cell.shapes(target).is_empty():
            moved = cell.dup()
            shape = next(iter(moved.shapes(target).each()))
            shape.transform(db.Trans(int(round(0.48 / after.dbu)), 0))
            instance.cell_index = moved.cell_index()
            print(f"mask_diff: moved one {args.move_one} shape of {cell.name} in one instance")
            break
    else:
        sys.exit(f"mask_diff: no instance with {args.move_one} shapes")


# COMPARISON
# Polygons are compared by XOR, and texts by XOR of a small box at each text's origin, so a label
# renamed in place is not seen. A differing shape is one polygon of the merged result.
def compare(pair):
    store = db.DeepShapeStore()
    polygons = []
    markers = []
    counts = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(*pair)
        if index is None:
            polygons.append(db.Region())
            markers.append(db.Region())
            counts.append(0)
            continue
        region = db.Region(top.begin_shapes_rec(index), store)
        texts = db.Texts(top.begin_shapes_rec(index), store)
        polygons.append(region)
        markers.append(texts.polygons(1))
        counts.append(region.count() + texts.count())
    differing = (polygons[0] ^ polygons[1]).merged().count() + (markers[0] ^ markers[1]).merged().count()
    return pair, counts[0], counts[1], differing


present = {(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()}


def top_shapes(pair):
    indexes = ((layout.find_layer(*pair), top) for layout, top in ((before, before_top), (after, after_top)))
    return sum(top.shapes(index).size() for index, top in indexes if index is not None)


# The routed layers, with most of their shapes in the top cell, go first to keep the workers even.
pairs = sorted(present, key=top_shapes, reverse=True)
with multiprocessing.get_context("fork").Pool(max(1, args.threads)) as pool:
    results = pool.map(compare, pairs, chunksize=1)

# TABLE
rows = []
changed = []
failed = []
for pair, count_before, count_after, differing in sorted(results):
    name = names.get(pair, "not in the layer map")
    layer = name.split(".")[0]
    kind = "metal/via" if layer in back_end else "base"
    rows.append((name, f"{pair[0]}/{pair[1]}", kind, count_before, count_after, differing))
    if differing and kind == "metal/via":
        changed.append(layer)
    elif differing:
        failed.append(f"{name} {pair[0]}/{pair[1]}")

empty = [pair for pair in names if pair not in present]
missing = {"Activ.drawing", "GatPoly.drawing", "Cont.drawing"} - {row[0] for row in rows if row[3] and row[4]}
lines = [f"{args.before} against {args.after}", ""]
header = ("layer", "GDS", "class", "shapes before", "shapes after", "differing")
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    lines.append("  ".join(str(value).ljust(width) if column < 3 else str(value).rjust(width)
                           for column, (value, width) in enumerate(zip(row, widths))))
lines.append("")
lines.append(f"{len(empty)} further layer/datatype pairs of the layer map are empty in both layouts.")
changed = sorted(set(changed), key=back_end.index)
lines.append(f"metal and via layers that differ: {', '.join(changed) or 'none'}")
if missing:
    lines.append(f"no shapes on {', '.join(sorted(missing))} in one of the layouts")
base = sum(1 for row in rows if row[2] == "base")
if failed:
    lines.append(f"base layers that differ: {', '.join(failed)}")
else:
    lines.append(f"base layers: {base} with shapes, every one equal")
lines.append(f"{'FAIL' if failed or missing else 'PASS'}: {len(rows)} layers compared")

os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"mask_diff: {time.time() - started:.0f} s")
sys.exit(1 if failed or missing else 0)
