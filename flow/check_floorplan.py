import collections
import os
import re
import sys

import numpy
import odb
import openroad

flow_dir = os.path.dirname(os.path.abspath(__file__))
source = sys.argv[1] if len(sys.argv) > 1 else os.environ["INPUT"]

# TARGETS
aspect = 1.4
aspect_tolerance = 0.01
utilization_range = (40.0, 56.0)        # placed 44.5% with shared ties (run s12); the specification's 56% binds the routed database
halo = 2.0
halo_y = 2.5                            # N-well spacing to the SRAMs
back_to_back = 10.0
min_pin_channel = 40.0
max_channel = 110.0                     # a taller gap is a logic region, not a channel
flush_distance = 20.0                   # a macro this close to a core edge must touch it
mouth_max_density = 0.30
spare_reach = 150.0
spare_share = (0.02, 0.03)
spare_kinds = {"inv": "sg13g2_inv_1", "nand": "sg13g2_nand2_1", "nor": "sg13g2_nor2_1",
               "xor": "sg13g2_xor2_1", "mux": "sg13g2_mux2_1", "ff": "sg13g2_sdfrbpq_1"}
chain_domains = ["clk"] * 7 + ["ahb_hclk"]
pin_layers = {"Metal2", "Metal3"}
signal_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
port_groups = [                         # pattern, side, part of the edge
    (r"fe_", "west", "upper"),
    (r"fft_out_", "north", "west"),
    (r"(clk|rst_n)$", "north", "middle"),
    (r"fft_in_", "north", "east"),
    (r"dm_", "east", "upper"),
    (r"(ahb_|scan_)", "south", "middle"),
]
filler = re.compile(r"sg13g2_(fill|decap)_")

# STAGE
# Spares exist from 6_spares, chains from 7_stitch and legal cells from 8_mouths on; a database without a
# stage number is judged fully.
stage_match = re.match(r"(\d+)_", os.path.basename(source))
stage = int(stage_match.group(1)) if stage_match else 99
judge_spares = stage >= 6
judge_chains = stage >= 7
judge_legal = stage >= 8

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
if block is None:
    print(f"check_floorplan: FAIL no block in {source}", file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1


def um(value):
    return value / dbu


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


core_box = box_um(core)
core_width = core_box[2] - core_box[0]
core_height = core_box[3] - core_box[1]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macro_boxes = {inst.getName(): box_um(inst.getBBox()) for inst in macros}

# OUTLINE
check(abs(core_width / core_height - aspect) <= aspect * aspect_tolerance,
      f"outline: core {core_width:.2f} x {core_height:.2f} um is {core_width / core_height:.3f}:1, not {aspect}:1")
die_box = box_um(die)
check(die_box[0] <= core_box[0] and die_box[1] <= core_box[1] and die_box[2] >= core_box[2] and die_box[3] >= core_box[3],
      "outline: core not inside the die")

# UTILIZATION
# Standard-cell area with spares and without filler, over the core less the macro footprints.
check(all(inst.isPlaced() for inst in cells), "placement: unplaced cells")
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells
                if not filler.match(inst.getMaster().getName()))
macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macro_boxes.values())
utilization = 100 * cell_area / (core_width * core_height - macro_area)
check(utilization_range[0] <= utilization <= utilization_range[1],
      f"utilization: {utilization:.1f}% outside {utilization_range[0]} to {utilization_range[1]}%")

# MACROS
# Orientation, manufacturing grid, flush edges, and pin sides facing a channel.
check(len(macros) == 13, f"macros: {len(macros)} found, expected 13")


def pin_side(inst):
    master = inst.getMaster()
    heights = [box.yMin() + box.yMax() for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"
               for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    bottom = sum(heights) / len(heights) / 2 < master.getHeight() / 2
    return "south" if bottom == (inst.getOrient() == "R0") else "north"


for inst in macros:
    name = inst.getName()
    box = macro_boxes[name]
    check(inst.getOrient() in ("R0", "MX"), f"macro {name}: orientation {inst.getOrient()}, only R0 and MX allowed")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"), f"macro {name}: not fixed")
    raw = inst.getBBox()
    check(all(value % grid == 0 for value in (raw.xMin(), raw.yMin(), raw.xMax(), raw.yMax())),
          f"macro {name}: off the manufacturing grid")
    check(core_box[0] <= box[0] and core_box[1] <= box[1] and box[2] <= core_box[2] and box[3] <= core_box[3],
          f"macro {name}: outside the core")
    gaps = {"west": box[0] - core_box[0], "east": core_box[2] - box[2],
            "south": box[1] - core_box[1], "north": core_box[3] - box[3]}
    for edge, gap in gaps.items():
        check(gap < 1e-6 or gap >= flush_distance, f"macro {name}: {gap:.2f} um from the {edge} core edge, not flush")

    # Vertical neighbours: the pin side needs a channel, the other side a back-to-back gap or the core edge.
    below = [other[3] for key, other in macro_boxes.items()
             if key != name and other[3] <= box[1] + 1e-6 and other[0] < box[2] and box[0] < other[2]]
    above = [other[1] for key, other in macro_boxes.items()
             if key != name and other[1] >= box[3] - 1e-6 and other[0] < box[2] and box[0] < other[2]]
    space_below = box[1] - max(below + [core_box[1]])
    space_above = min(above + [core_box[3]]) - box[3]
    pins, back = (space_below, space_above) if pin_side(inst) == "south" else (space_above, space_below)
    back_edge = (not below and space_below < 1e-6) if pin_side(inst) == "north" else (not above and space_above < 1e-6)
    check(pins >= min_pin_channel, f"macro {name}: {pins:.2f} um in front of its pins, at least {min_pin_channel} needed")
    check(back_edge or back >= back_to_back - 1e-6, f"macro {name}: {back:.2f} um behind it, at least {back_to_back} needed")

# MIDDLE COLUMN
widest = max((box[2] - box[0] for box in macro_boxes.values()), default=0.0)
middle = (core_box[0] + widest, core_box[1], core_box[2] - widest, core_box[3])
check(middle[2] > middle[0], "middle column: no room between the stacks")
for name, box in macro_boxes.items():
    check(not overlap(box, middle), f"middle column: macro {name} inside x {middle[0]:.2f} to {middle[2]:.2f} um")

# KEEP-OUTS
# No row reaches into a halo or a hard blockage, and once legalized no cell does.
hard = [box_um(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
soft = [box_um(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
cell_boxes = numpy.array([box_um(inst.getBBox()) for inst in cells])
# Filler, placed in the final stage, fills every free site and is no placement.
logic_boxes = numpy.array([box_um(inst.getBBox()) for inst in cells if not filler.match(inst.getMaster().getName())])
keep_outs = [(f"halo of {name}", (box[0] - halo, box[1] - halo_y, box[2] + halo, box[3] + halo_y))
             for name, box in macro_boxes.items()] + [("blockage", box) for box in hard]
rows = [(row.getName(), box_um(row.getBBox())) for row in block.getRows()]
for label, box in keep_outs:
    shrunk = (box[0] + 1e-6, box[1] + 1e-6, box[2] - 1e-6, box[3] - 1e-6)
    crossing = [name for name, row in rows if overlap(row, shrunk)]
    check(not crossing, f"keep-out: {len(crossing)} rows in the {label}, first {crossing[0] if crossing else ''}")
    if judge_legal:
        inside = numpy.nonzero((cell_boxes[:, 0] < shrunk[2]) & (cell_boxes[:, 2] > shrunk[0]) &
                               (cell_boxes[:, 1] < shrunk[3]) & (cell_boxes[:, 3] > shrunk[1]))[0]
        check(len(inside) == 0, f"keep-out: {len(inside)} cells in the {label}, "
                                f"first {cells[inside[0]].getName() if len(inside) else ''}")

mouth_densities = []

# CHANNEL MOUTHS
# A channel is a gap of a pin channel's height between macros that meet the middle column. It must open into
# the column, carry a soft blockage at its mouth, and the placer must have left that mouth sparse.
channels = []
for column_edge, side in ((middle[0], "west"), (middle[2], "east")):
    stack = sorted((box for box in macro_boxes.values()
                    if abs((box[2] if side == "west" else box[0]) - column_edge) < 1e-6), key=lambda box: box[1])
    for lower, upper in zip(stack, stack[1:]):
        if min_pin_channel - 1e-6 <= upper[1] - lower[3] < max_channel:
            channels.append((side, column_edge, lower[3], upper[1]))
check(len(channels) >= 6, f"channels: {len(channels)} open into the middle column, expected 6, or 7 with channel C")
for side, edge, low, high in channels:
    label = f"channel {side} y {low - core_box[1]:.2f} to {high - core_box[1]:.2f} um"
    mouths = [box for box in soft if box[1] < high and low < box[3] and box[0] - 1e-6 <= edge <= box[2] + 1e-6]
    blocked = [box for box in hard if box[1] < high and low < box[3] and box[0] - 1e-6 <= edge <= box[2] + 1e-6]
    check(not blocked, f"{label}: closed by a hard blockage at the middle column")
    if check(len(mouths) == 1, f"{label}: {len(mouths)} soft blockages at its mouth, expected 1"):
        box = mouths[0]
        clipped = numpy.clip(logic_boxes, [box[0], box[1], box[0], box[1]], [box[2], box[3], box[2], box[3]])
        used = ((clipped[:, 2] - clipped[:, 0]) * (clipped[:, 3] - clipped[:, 1])).sum()
        density = used / ((box[2] - box[0]) * (box[3] - box[1]))
        mouth_densities.append(density)
        check(density <= mouth_max_density, f"{label}: mouth {100 * density:.0f}% filled, at most {100 * mouth_max_density:.0f}%")

# PINS
# Every port sits on its edge, in its part of it, on Metal2 or Metal3, and never on an edge segment that a
# macro touches.
touched = collections.defaultdict(list)
for box in macro_boxes.values():
    if box[0] - core_box[0] < 1e-6:
        touched["west"].append((box[1], box[3]))
    if core_box[2] - box[2] < 1e-6:
        touched["east"].append((box[1], box[3]))
    if box[1] - core_box[1] < 1e-6:
        touched["south"].append((box[0], box[2]))
    if core_box[3] - box[3] < 1e-6:
        touched["north"].append((box[0], box[2]))

for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                check(box.getTechLayer().getName() == "TopMetal1",
                      f"pin {name}: supply pin on {box.getTechLayer().getName()}, expected TopMetal1")
        continue
    group = next(((side, part) for pattern, side, part in port_groups if re.match(pattern, name)), None)
    if not check(group is not None, f"pin {name}: in no port group"):
        continue
    side, part = group
    bpins = bterm.getBPins()
    if not check(len(bpins) == 1 and bpins[0].getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED"),
                 f"pin {name}: not placed"):
        continue
    shapes = bpins[0].getBoxes()
    layer = shapes[0].getTechLayer().getName()
    check(layer in pin_layers, f"pin {name}: on {layer}, expected Metal2 or Metal3")
    box = box_um(shapes[0])
    on_side = {"west": box[0] <= die_box[0] + 1e-6, "east": box[2] >= die_box[2] - 1e-6,
               "south": box[1] <= die_box[1] + 1e-6, "north": box[3] >= die_box[3] - 1e-6}
    if not check(on_side[side], f"pin {name}: not on the {side} edge"):
        continue
    along = centre(box)[1] if side in ("west", "east") else centre(box)[0]
    low, high = (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])
    for start, end in touched[side]:
        check(high <= start or low >= end, f"pin {name}: on a {side} edge segment that a macro touches")
    if part == "upper":
        check(along > (core_box[1] + core_box[3]) / 2, f"pin {name}: not in the upper part of the {side} edge")
    elif part == "middle":
        check(middle[0] <= along <= middle[2], f"pin {name}: not over the middle column")
    elif part == "west":
        check(along < middle[0], f"pin {name}: not in the west part of the {side} edge")
    elif part == "east":
        check(along > middle[2], f"pin {name}: not in the east part of the {side} edge")

# ROUTING LAYERS
# No signal shape above Metal5 and nothing at all on TopMetal2, in the database and in the flow's settings.
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for wire in swire.getWires():
                layers = [wire.getTechLayer()] if not wire.isVia() else \
                    [box.getTechLayer() for box in (wire.getBlockVia() or wire.getTechVia()).getBoxes()]
                check(all(layer.getName() != "TopMetal2" for layer in layers), f"grid: {net.getName()} on TopMetal2")
        continue
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == decoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                check(layer.getName() in signal_layers, f"routing: {net.getName()} on {layer.getName()}")
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                check(shape.getTechLayer().getName() in signal_layers,
                      f"routing: {net.getName()} on {shape.getTechLayer().getName()}")
settings = open(os.path.join(flow_dir, "common.tcl")).read()
layer_setting = re.search(r"^\s*set_routing_layers\s+-signal\s+(\S+)-(\S+)\s+-clock\s+(\S+)-(\S+)", settings, re.M)
if check(layer_setting is not None, "settings: no set_routing_layers in common.tcl"):
    check(layer_setting.group(2) == "Metal5" and layer_setting.group(4) == "Metal5",
          f"settings: routing tops at {layer_setting.group(2)} and {layer_setting.group(4)}, expected Metal5")
grid_script = [line for line in open(os.path.join(flow_dir, "pdn.tcl")) if not line.lstrip().startswith("#")]
check(not any("TopMetal2" in line for line in grid_script), "settings: the power grid script uses TopMetal2")


# SCAN CHAINS
# Each chain is traced from its scan input through buffers to its scan output. Hold repair puts delay cells
# on shift paths too (run s8's routed database broke every chain at one until they were followed).
def is_buffer(inst):
    return re.match(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$", inst.getMaster().getName()) is not None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inputs = [term for term in driver.getInst().getITerms() if term.isInputSignal() and term.getNet() is not None]
        clock_inputs = [term for term in inputs if term.getMTerm().getName() in ("CLK", "A")]
        if len(clock_inputs) != 1:
            return None
        net = clock_inputs[0].getNet()
    return None


def source_of(net):
    for _ in range(64):
        if net is None:
            return None
        driver = net.getFirstOutput()
        if driver is None:
            ports = list(net.getBTerms())
            return ports[0] if ports else None
        if not is_buffer(driver.getInst()):
            return driver.getInst()
        net = driver.getInst().findITerm("A").getNet()
    return None


def scan_loads(net, seen):
    found = []
    ports = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                found.append(iterm.getInst())
            elif iterm.isInputSignal() and is_buffer(iterm.getInst()):
                stack.append(iterm.getInst().findITerm("X").getNet())
            elif iterm.getMTerm().getName() == "A" and iterm.getInst().getName().startswith(("scan_in_gate_", "scan_out_gate_")):
                stack.append(iterm.getInst().findITerm("X").getNet())
    return found, ports


def port_index(prefix):
    found = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(prefix + r"[\W_]*(\d+)[\W_]*", bterm.getName())
        if match:
            found[int(match.group(1))] = bterm
    return found


flops = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")]
domain = {inst.getName(): clock_port(inst.findITerm("CLK")) for inst in flops}
chained = collections.Counter()
lengths = []
if judge_chains:
    scan_in = port_index("scan_in")
    scan_out = port_index("scan_out")
    check(sorted(scan_in) == list(range(8)) and sorted(scan_out) == list(range(8)), "scan: ports scan_in and scan_out [7:0] missing")
    for index in range(len(chain_domains)):
        if index not in scan_in or index not in scan_out:
            continue
        seen = set()
        members = []
        loads, _ = scan_loads(scan_in[index].getNet(), seen)
        end_port = None
        while True:
            if len(loads) != 1:
                check(False, f"scan: chain {index} branches or breaks after {len(members)} flops ({len(loads)} next flops)")
                break
            flop = loads[0]
            if flop.getName() in chained or flop in members:
                check(False, f"scan: chain {index} revisits {flop.getName()}")
                break
            members.append(flop)
            loads, ports = scan_loads(flop.findITerm("Q").getNet(), seen)
            if ports and not loads:
                names = [port.getName() for port in ports]
                end_port = scan_out[index] if scan_out[index].getName() in names else ports[0]
                break
            if ports:
                check(ports[0].getName() != scan_out[index].getName() or not loads,
                      f"scan: chain {index} reaches scan_out and goes on")
        check(end_port is not None and end_port.getName() == scan_out[index].getName(),
              f"scan: chain {index} does not end on {scan_out[index].getName()}")
        for flop in members:
            chained[flop.getName()] += 1
        clocks = {domain[flop.getName()] for flop in members}
        check(clocks == {chain_domains[index]}, f"scan: chain {index} clocked by {sorted(map(str, clocks))}, expected {chain_domains[index]}")
        lengths.append(len(members))
        if members:
            last = members[-1]
            data_source = source_of(last.findITerm("D").getNet())
            first_stage = re.search(r"(^|[./])stage1", last.getName().replace("\\", "")) is not None
            if data_source is not None and hasattr(data_source, "getMaster"):
                first_stage |= data_source.getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi")
                first_stage |= data_source.getName() in domain and domain[data_source.getName()] != domain[last.getName()]
            check(not first_stage, f"scan: chain {index} ends on a synchronizer's first stage {last.getName()}")
    check(len(chained) == len(flops), f"scan: {len(flops) - len(chained)} of {len(flops)} flops in no chain")
    clk_lengths = lengths[:7]
    check(len(clk_lengths) == 7 and max(clk_lengths) - min(clk_lengths) <= 1, f"scan: clk chains unbalanced {clk_lengths}")
    for inst in flops:
        enable_source = source_of(inst.findITerm("SCE").getNet())
        if not check(enable_source is not None and enable_source.getName() == "scan_en", f"scan: {inst.getName()} SE not on scan_en"):
            break

# SPARES
share = 0.0
spare_distance = 0.0
hclk_spares = 0
if judge_spares:
    spares = collections.defaultdict(list)
    for inst in cells:
        match = re.fullmatch(r"spare_\d+_(\w+)", inst.getName())
        if match and match.group(1) in spare_kinds:
            spares[match.group(1)].append(inst)
            check(inst.getMaster().getName() == spare_kinds[match.group(1)], f"spares: {inst.getName()} is {inst.getMaster().getName()}")
    spare_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells
                     if inst.getName().startswith("spare_"))
    share = spare_area / cell_area if cell_area else 0.0
    check(spare_share[0] <= share <= spare_share[1], f"spares: {100 * share:.2f}% of cell area, outside 2 to 3%")
    others = numpy.array([centre(box_um(inst.getBBox())) for inst in cells
                          if not inst.getName().startswith("spare_") and not filler.match(inst.getMaster().getName())])
    for kind in spare_kinds:
        if not check(spares[kind], f"spares: no spare {kind}"):
            continue
        points = numpy.array([centre(box_um(inst.getBBox())) for inst in spares[kind]])
        best = numpy.full(len(others), numpy.inf)
        for start in range(0, len(points), 64):
            distance = numpy.sqrt(((others[:, None, :] - points[None, start:start + 64, :]) ** 2).sum(axis=2))
            best = numpy.minimum(best, distance.min(axis=1))
        spare_distance = max(spare_distance, best.max())
        check(best.max() <= spare_reach, f"spares: a cell lies {best.max():.1f} um from the nearest spare {kind}")
    for inst in spares["ff"]:
        check(not inst.isDoNotTouch(), f"spares: {inst.getName()} is dont_touch")
        check(not judge_chains or inst.getName() in chained, f"spares: {inst.getName()} in no chain")
        check(domain[inst.getName()] in ("clk", "ahb_hclk"), f"spares: {inst.getName()} not clocked")
        reset = source_of(inst.findITerm("RESET_B").getNet())
        check(reset is not None and hasattr(reset, "getMaster") and reset.getMaster().getName() == "sg13g2_tiehi",
              f"spares: {inst.getName()} reset not tied inactive")
    for kind in ("inv", "nand", "nor", "xor", "mux"):
        for inst in spares[kind]:
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    tie = source_of(iterm.getNet())
                    check(tie is not None and hasattr(tie, "getMaster") and tie.getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi"),
                          f"spares: {inst.getName()}/{iterm.getMTerm().getName()} not tied")
    hclk_spares = sum(1 for inst in spares["ff"] if domain[inst.getName()] == "ahb_hclk")
    check(hclk_spares >= 2, f"spares: {hclk_spares} hclk flops, at least 2 needed")

# RESULT
print(f"check_floorplan: core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.1f}%, "
      f"{len(macros)} macros, {len(channels)} channels, mouths at most {100 * max(mouth_densities, default=0):.0f}% filled")
skipped = [label for label, judged in (("cells in keep-outs", judge_legal), ("scan chains", judge_chains),
                                       ("spares", judge_spares)) if not judged]
if skipped:
    print(f"check_floorplan: not judged at stage {stage}: {', '.join(skipped)}")
if judge_spares:
    print(f"check_floorplan: {len(flops)} scan flops in chains of {lengths}, "
          f"spares {100 * share:.2f}% of cell area with {hclk_spares} hclk flops, every cell within {spare_distance:.0f} um of each kind")
for failure in failures[:200]:
    print(f"check_floorplan: FAIL {failure}", file=sys.stderr)
if failures:
    print(f"check_floorplan: {len(failures)} failures", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)
print("check_floorplan: PASS")
