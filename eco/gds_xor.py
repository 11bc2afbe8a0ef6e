import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--report", required=True)
parser.add_argument("--move-one", metavar="LAYER",
                    help="move one shape of this layer by one site in a copy of the second layout first")
args = parser.parse_args()

# LAYERS
# Every layer is compared except those that a metal and via change may draw: Metal1 and up, the MIM
# capacitor's and the passivation. The names come from the kit's layer properties.
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
back_end = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "MIM", "Vmim",
            "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv", "NoMetFiller"}
names = {}
with open(properties) as handle:
    for name, layer in re.findall(r"<name>([^<.]+)[^<]*</name>\s*<source>(\d+)/\d+", handle.read()):
        names.setdefault(int(layer), name)
if not {"Activ", "GatPoly", "Cont", "Metal1"} <= set(names.values()):
    sys.exit(f"gds_xor: no layer names read from {properties}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_xor: {path} has {len(tops)} top cells")
    return layout, tops[0]


before, before_top = read(args.before)
after, after_top = read(args.after)
if before.dbu != after.dbu:
    sys.exit("gds_xor: the layouts have different database units")

# FAULT
# One instance gets its own copy of its cell, with one shape of the layer moved by one site (0.48 um).
# Filler, decap, antenna and tie cells are passed over: on a routed layout the first instance was a
# filler whose Activ strip, moved by a site, still merged with its neighbours' into the same region (run
# z1: 0 differences).
passive = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
if args.move_one:
    number = next((layer for layer, name in names.items() if name == args.move_one), None)
    target = after.find_layer(number, 0) if number is not None else None
    if target is None:
        sys.exit(f"gds_xor: no layer {args.move_one} in {args.after}")
    for instance in after_top.each_inst():
        cell = after.cell(instance.cell_index)
        if not passive.match(cell.name) and not cell.shapes(target).is_empty():
            moved = cell.dup()
            shape = next(iter(moved.shapes(target).each()))
            shape.transform(db.Trans(int(round(0.48 / after.dbu)), 0))
            instance.cell_index = moved.cell_index()
            print(f"gds_xor: moved one {args.move_one} shape of {cell.name} in one instance")
            break
    else:
        sys.exit(f"gds_xor: no instance with {args.move_one} shapes")

# COMPARISON
store = db.DeepShapeStore()
layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
compared = []
lines = []
failed = False
for layer, datatype in layers:
    name = names.get(layer, f"layer{layer}")
    if name in back_end:
        continue
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(layer, datatype)
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
    difference = regions[0] ^ regions[1]
    count = difference.count()
    compared.append(name)
    lines.append(f"{name} {layer}/{datatype}: {regions[0].count()} and {regions[1].count()} shapes, "
                 f"{count} differences")
    if count:
        failed = True
        box = difference.bbox()
        lines[-1] += f" within ({box.left * before.dbu:.3f}, {box.bottom * before.dbu:.3f}) to " \
                     f"({box.right * before.dbu:.3f}, {box.top * before.dbu:.3f}) um"

# A comparison without the device layers would pass on anything.
missing = {"Activ", "GatPoly", "Cont"} - set(compared)
if missing:
    lines.append(f"no shapes on {', '.join(sorted(missing))} in either layout")
    failed = True
lines.append(f"{'DIFFERENT' if failed else 'EQUAL'}: {len(compared)} layers through Contact compared, "
             f"{args.before} against {args.after}")
os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
