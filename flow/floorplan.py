import math
import os
import re
import sys

import odb
import openroad

flow_dir = os.path.dirname(os.path.abspath(__file__))
netlist = sys.argv[1] if len(sys.argv) > 1 else os.environ["INPUT"]
output = sys.argv[2] if len(sys.argv) > 2 else os.environ["OUTPUT"]
top_rtl = os.environ.get("TOP_RTL", os.path.join(flow_dir, "..", "rtl", "harwich_sfn.sv"))


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    # openroad -python prints a traceback on SystemExit, so leave directly.
    sys.stderr.flush()
    os._exit(1)


# DESIGN
tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    # evalTclString returns an error as text, so the command runs under catch.
    if design.evalTclString(f"catch {{{command}}} flow_message") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set flow_message')}")


tcl(f"source {flow_dir}/common.tcl")
tcl("read_kit_lef")
design.readVerilog(netlist)
design.link("harwich_sfn")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


# OUTLINE
# At RTL freeze ROUTED_CELL_AREA_UM2 fixes the outline from the measured routed area. Until then the core
# takes the plan's first cut (700,000 um2 of routed cells) or, for a larger netlist, an estimate from it:
# synthesized area with the scan twins, 2.5% spares, and 15% for repair and the clock tree.
utilization = 0.56
aspect = 1.4
site_width = 0.48
row_height = 3.78
margin_x = 10.08                        # 21 sites, 24 Metal3 tracks
margin_y = 11.34                        # 3 rows, 27 Metal2 tracks

db = block.getDb()
netlist_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    twin = db.findMaster(master.getName().replace("sg13g2_dfrbp", "sg13g2_sdfrbp"))
    netlist_area += (twin or master).getWidth() * master.getHeight() / dbu**2
estimate = netlist_area * 1.025 * 1.15
if os.environ.get("ROUTED_CELL_AREA_UM2"):
    routed_cell_area = float(os.environ["ROUTED_CELL_AREA_UM2"])
    basis = "set at RTL freeze"
elif estimate > 700000:
    routed_cell_area = estimate
    basis = "estimated from the netlist"
else:
    routed_cell_area = 700000
    basis = "first cut"

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
core_area = macro_area + routed_cell_area / utilization
core_width = round(math.sqrt(core_area * aspect) / site_width) * site_width
core_height = round(core_width / aspect / row_height) * row_height

die = (0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y)
core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
tcl("initialize_floorplan -site CoreSite -die_area {%.3f %.3f %.3f %.3f} -core_area {%.3f %.3f %.3f %.3f}"
    % (*die, *core))
core_box = block.getCoreArea()
if abs(core_box.xMin() - to_dbu(margin_x)) > 0 or abs(core_box.yMin() - to_dbu(margin_y)) > 0:
    fail("core origin moved off the site grid")

# TRACKS
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    tcl(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
tcl("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")


# MACROS BY UNIT
def unit_instance(module):
    text = open(top_rtl).read()
    pattern = r"^\s*" + module + r"\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        fail(f"expected one instance of {module} in {top_rtl}, found {found}")
    return found[0]


def unit_macros(module, master, count):
    unit = unit_instance(module)
    chosen = []
    for inst in macros:
        parts = re.split(r"[./]", inst.getName().replace("\\", ""))
        if unit in parts and inst.getMaster().getName() == master:
            after = parts[parts.index(unit) + 1:]
            index = tuple(int(number) for part in after for number in re.findall(r"\d+", part))
            chosen.append((index, inst))
    chosen.sort(key=lambda pair: pair[0])
    if len(chosen) != count:
        fail(f"{module} ({unit}) has {len(chosen)} macros of {master}, expected {count}")
    return [inst for _, inst in chosen]


big = "RM_IHPSG13_1P_512x64_c2_bm_bist"
small = "RM_IHPSG13_1P_256x32_c2_bm_bist"
sample_buffer = unit_macros("sample_buffer", big, 5)
eq_store = unit_macros("eq_store", big, 4)
ir_store = unit_macros("ir_store", small, 4)
if len(macros) != 13:
    fail(f"{len(macros)} macros in the netlist, expected 13")

# STACKS
# Entries run away from the core edge named first: a macro with its orientation, or a named gap in um.
# No net can cross a stack north to south, so every net of a pin channel leaves through its mouth on the
# middle column, and a channel's height is set by that count. After the clock tree of run m4, 332 nets left
# channel D and 297 channel B at 97.5 and 91 um, against about 300 east-west resources. The four pin
# channels therefore take all of the west stack's height that the macros, the back-to-back gaps, the IR
# channel and channel C leave, and the east channels match them. Channel C holds logic, so it stays at least
# as tall as the height from which a gap counts as a logic region. No macro edge may fall under a Metal5
# strap, so the channel height steps down by 0.5 um until every edge is clear.
ir_channel = 60.0
back_to_back = 10.0
max_channel = 110.0                     # a taller gap is a logic region, not a pin channel
channel_c_min = max_channel
min_region = 40.0
halo = 2.0
# The SRAMs' N-well reaches 0.225 um past their north and south edges, and a row's N-well 0.39 um past its
# VDD side. Rows therefore stop 2.5 um short of a macro's north and south edges, so that the P-well between
# the two keeps its 1.8 um (NW.b1).
halo_y = 2.5
mouth_depth = 40.0

# The power grid's Metal5 straps lie over the row boundaries 2 and 3 of every eighth row. A macro edge under
# a strap would leave the strap's vias to the macro's Metal4 pins half off their pins.
strap_pitch = 8 * row_height
strap_half_width = 0.8


def under_strap(edge):
    for boundary in (2 * row_height, 3 * row_height):
        offset = (edge - boundary + strap_pitch / 2) % strap_pitch - strap_pitch / 2
        if abs(offset) < strap_half_width:
            return True
    return False


big_height = sample_buffer[0].getMaster().getHeight() / dbu
small_height = ir_store[0].getMaster().getHeight() / dbu
pin_channel = math.floor((core_height - 5 * big_height - 2 * back_to_back - 2 * small_height - ir_channel
                          - channel_c_min) / 2 / 0.5) * 0.5


def stack_edges(sizes):
    edges = []
    y = 0.0
    for is_macro, size in sizes:
        if is_macro:
            edges += [y, y + size]
        y += size
    return edges


while pin_channel >= min_region:
    west_sizes = [(True, big_height), (False, pin_channel), (True, big_height), (False, back_to_back),
                  (True, big_height), (False, pin_channel), (True, big_height), (False, back_to_back),
                  (True, big_height)]
    east_sizes = west_sizes[:6] + [(True, big_height)]
    if not any(under_strap(edge) for edge in stack_edges(west_sizes) + stack_edges(east_sizes)):
        break
    pin_channel -= 0.5
if pin_channel >= max_channel or pin_channel < min_region:
    fail(f"pin channels of {pin_channel:.2f} um")
west_channel = pin_channel
east_channel = pin_channel

big_width = sample_buffer[0].getMaster().getWidth() / dbu
small_width = ir_store[0].getMaster().getWidth() / dbu
middle_left = big_width
middle_right = core_width - big_width

stacks = [
    ("south", 0.0, [(sample_buffer[0], "MX"), ("A", west_channel), (sample_buffer[1], "R0"), ("", back_to_back),
                    (sample_buffer[2], "MX"), ("B", west_channel), (sample_buffer[3], "R0"), ("", back_to_back),
                    (sample_buffer[4], "MX")]),
    ("north", middle_left - small_width, [(ir_store[0], "R0"), ("IR west", ir_channel), (ir_store[1], "MX")]),
    ("south", middle_right, [(eq_store[3], "MX"), ("E", east_channel), (eq_store[2], "R0"), ("", back_to_back),
                             (eq_store[1], "MX"), ("D", east_channel), (eq_store[0], "MX")]),
    ("north", middle_right, [(ir_store[2], "R0"), ("IR east", ir_channel), (ir_store[3], "MX")]),
]

placed = []
gaps = []
for edge, x, entries in stacks:
    width = max(entry[0].getMaster().getWidth() / dbu for entry in entries if not isinstance(entry[0], str))
    y = 0.0 if edge == "south" else core_height
    for first, second in entries:
        if isinstance(first, str):
            bottom = y if edge == "south" else y - second
            gaps.append((first, x, bottom, x + width, bottom + second))
            y = bottom + second if edge == "south" else bottom
            continue
        height = first.getMaster().getHeight() / dbu
        bottom = y if edge == "south" else y - height
        first.setOrient(second)
        first.setLocation(core_box.xMin() + to_dbu(x), core_box.yMin() + to_dbu(bottom))
        first.setPlacementStatus("FIRM")
        placed.append(first)
        y = bottom + height if edge == "south" else bottom

for inst in placed:
    box = inst.getBBox()
    if any(value % 5 for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
        fail(f"{inst.getName()} off the manufacturing grid")

for inst in placed:
    bottom, top = (inst.getBBox().yMin() - core_box.yMin()) / dbu, (inst.getBBox().yMax() - core_box.yMin()) / dbu
    if under_strap(bottom) or under_strap(top):
        fail(f"{inst.getName()} has an edge under a Metal5 strap")


def macro_box(inst):
    box = inst.getBBox()
    return ((box.xMin() - core_box.xMin()) / dbu, (box.yMin() - core_box.yMin()) / dbu,
            (box.xMax() - core_box.xMin()) / dbu, (box.yMax() - core_box.yMin()) / dbu)


channel_c = ("C", 0.0, macro_box(sample_buffer[4])[3], middle_left, macro_box(ir_store[1])[1])
north_east = macro_box(ir_store[3])[1] - macro_box(eq_store[0])[3]
if channel_c[4] - channel_c[2] < min_region or north_east < min_region:
    fail(f"stacks overrun the core height (channel C {channel_c[4] - channel_c[2]:.2f} um, "
         f"NE region {north_east:.2f} um)")
gaps.append(channel_c)

# KEEP-OUTS AND CHANNEL MOUTHS
# Cells keep out of the halo and out of the back-to-back gaps, which carry only the grid. Soft blockages
# keep global placement from packing the mouths where every channel meets the middle column.
def blockage(x1, y1, x2, y2):
    return odb.dbBlockage_create(block, core_box.xMin() + to_dbu(x1), core_box.yMin() + to_dbu(y1),
                                 core_box.xMin() + to_dbu(x2), core_box.yMin() + to_dbu(y2))


for name, x1, y1, x2, y2 in gaps:
    if not name:
        blockage(x1, y1, x2, y2)
    elif y2 - y1 >= max_channel:
        continue
    elif x2 == middle_left:
        blockage(middle_left - mouth_depth, y1 + halo, middle_left, y2 - halo).setSoft()
    else:
        blockage(middle_right, y1 + halo, middle_right + mouth_depth, y2 - halo).setSoft()
tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo_y}")

# METAL1 KEEP-OUT AROUND MACROS
# An SRAM's obstruction is one Metal1 rectangle, which the router spaces at the minimum 0.18 um, while the
# layout holds a 2 um wide Metal1 bar along the edge that needs 0.22 um beside a long wire (M1.e). A 0.3 um
# Metal1 obstruction round every macro keeps wires 0.48 um off.
metal1 = block.getTech().findLayer("Metal1")
metal1_margin = to_dbu(0.3)
for macro in macros:
    box = macro.getBBox()
    odb.dbObstruction_create(block, metal1, box.xMin() - metal1_margin, box.yMin() - metal1_margin,
                             box.xMax() + metal1_margin, box.yMax() + metal1_margin)

# cut_rows sees only the macros, so rows that reach into a gap are split around it here.
hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
for row in list(block.getRows()):
    box = row.getBBox()
    cuts = sorted((gap.xMin(), gap.xMax()) for gap in hard if gap.yMin() < box.yMax() and box.yMin() < gap.yMax()
                  and gap.xMin() < box.xMax() and box.xMin() < gap.xMax())
    if not cuts:
        continue
    site = row.getSite()
    name, orient, spacing = row.getName(), row.getOrient(), row.getSpacing()
    odb.dbRow.destroy(row)
    start = box.xMin()
    for piece, (low, high) in enumerate(cuts + [(box.xMax(), box.xMax())]):
        sites = (low - start) // spacing
        if sites > 0:
            odb.dbRow_create(block, f"{name}_{piece}", site, start, box.yMin(), orient, "HORIZONTAL", sites, spacing)
        start = start + -(-(high - start) // spacing) * spacing

# PINS
# Each group takes the free stretch of its edge that the plan names: the first, the one over the middle
# column, or the last. A stretch is free of every segment that a macro touches, plus a clearance.
pin_clearance = 10.0
groups = [
    ("west", "last", [r"fe_"]),
    ("north", "first", [r"fft_out_"]),
    ("north", "middle", [r"clk$", r"rst_n$"]),
    ("north", "last", [r"fft_in_"]),
    ("east", "last", [r"dm_"]),
    ("south", "middle", [r"ahb_", r"scan_"]),
]
pin_layer = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
track_pitch = {"Metal2": 0.48, "Metal3": 0.42}
max_pitch_tracks = 10


def touched(side):
    spans = []
    for inst in placed:
        x1, y1, x2, y2 = macro_box(inst)
        if side == "west" and x1 < 0.01:
            spans.append((y1, y2))
        elif side == "east" and x2 > core_width - 0.01:
            spans.append((y1, y2))
        elif side == "south" and y1 < 0.01:
            spans.append((x1, x2))
        elif side == "north" and y2 > core_height - 0.01:
            spans.append((x1, x2))
    return sorted(spans)


def free_stretches(side):
    length = core_height if side in ("west", "east") else core_width
    stretches = []
    start = 0.0
    for low, high in touched(side) + [(length + pin_clearance, length + pin_clearance)]:
        end = low - pin_clearance
        if end - start > 0:
            stretches.append((start, end))
        start = max(start, high + pin_clearance)
    return stretches


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
assigned = set()
pin_report = []
for side, which, patterns in groups:
    names = []
    for pattern in patterns:
        names += sorted((name for name in bterms if re.match(pattern, name) and name not in assigned),
                        key=natural_key)
    assigned.update(names)
    stretches = free_stretches(side)
    middle = (core_width if side in ("north", "south") else core_height) / 2
    if which == "first":
        low, high = stretches[0]
    elif which == "last":
        low, high = stretches[-1]
    else:
        low, high = next(stretch for stretch in stretches if stretch[0] <= middle <= stretch[1])
    layer = pin_layer[side]
    pitch = track_pitch[layer]
    step = min(max_pitch_tracks, int((high - low) / (len(names) + 1) / pitch)) * pitch
    if step < pitch:
        fail(f"{len(names)} pins do not fit on the {side} edge between {low:.2f} and {high:.2f} um")
    centre = (low + high) / 2
    first = round((centre - step * (len(names) - 1) / 2) / pitch) * pitch
    for k, name in enumerate(names):
        along = first + k * step
        if side in ("north", "south"):
            x = margin_x + along
            y = die[3] if side == "north" else 0.0
        else:
            x = die[2] if side == "east" else 0.0
            y = margin_y + along
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            "-pin_size {0.2 1.0} -force_to_die_boundary")
    label = " ".join(pattern.rstrip("$") for pattern in patterns)
    pin_report.append((side, label, len(names), layer, first, first + step * (len(names) - 1), step))

missing = sorted(set(bterms) - assigned)
if missing:
    fail(f"ports without a pin group: {' '.join(missing)}")

# SUMMARY
print(f"netlist {netlist_area:.0f} um2 with scan twins, estimated routed {estimate:.0f} um2; "
      f"outline for {routed_cell_area:.0f} um2 of routed cells ({basis})")
print(f"core {core_width:.2f} x {core_height:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um, "
      f"macros {macro_area / 1e6:.3f} mm2, free {(core_width * core_height - macro_area) / 1e6:.3f} mm2")
print(f"middle column x {middle_left:.2f} to {middle_right:.2f} um ({middle_right - middle_left:.2f} um), "
      f"channel C {channel_c[4] - channel_c[2]:.2f} um, NE region above EQ0 {north_east:.2f} um")
for inst in placed:
    x1, y1, x2, y2 = macro_box(inst)
    print(f"macro {inst.getName()} {inst.getOrient()} x {x1:.2f} to {x2:.2f} y {y1:.2f} to {y2:.2f}")
for name, x1, y1, x2, y2 in gaps:
    print(f"{'channel ' + name if name else 'gap'} x {x1:.2f} to {x2:.2f} y {y1:.2f} to {y2:.2f}")
for side, patterns, count, layer, low, high, step in pin_report:
    print(f"pins {patterns} {count} on {side} {layer} from {low:.2f} to {high:.2f} um, pitch {step:.2f} um")

design.writeDb(output)
