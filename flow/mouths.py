import os
import sys
from collections import defaultdict

import odb
import openroad

source = sys.argv[1] if len(sys.argv) > 1 else os.environ["INPUT"]
output = sys.argv[2] if len(sys.argv) > 2 else os.environ["OUTPUT"]


def fail(message):
    print(f"mouths: {message}", file=sys.stderr)
    # openroad -python prints a traceback on SystemExit, so leave directly.
    sys.stderr.flush()
    os._exit(1)


tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    # evalTclString returns an error as text, so the command runs under catch.
    if design.evalTclString(f"catch {{{command}}} flow_message") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set flow_message')}")


design.readDb(source)
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()

# WHY
# The SRAMs block Metal1 to Metal4, and Metal5 runs east-west, so no net can cross a stack north-south.
# Two pins in different pin channels of one stack are joined only through the middle column, out of one
# channel's mouth and into the other's. Placement and the global router's Steiner trees ignore that and
# draw the connection straight across the macros, which left most of the overflow of the first global
# routes (the shared write-data and address buses of both stores, and their repair buffers). Here each
# such net gets one buffer at the mouth of every channel that it enters, other than its driver's: the
# driver's net then runs out through its own mouth and along the column, and each channel's sinks hang on
# their own mouth buffer.
# The pass after the clock tree puts sg13g2_buf_2 (9.1 um2) at the mouths, the first pass sg13g2_buf_4
# (14.5 um2); repair sizes either up where its branch needs more. With buf_4 in both, the east mouth of band
# 1 held 77 of them, 27% of its area, and ended 31% filled against the floorplan's 30% (run s19h), while on
# that run's extraction no mouth buffer had under 0.77 ns of setup slack or over 0.47 ns of slew at the
# slow corner, and repair had resized none.
later_pass = any(inst.getName().startswith("mouth_") for inst in block.getInsts())
buffer_name = "sg13g2_buf_2" if later_pass else "sg13g2_buf_4"
buffer_master = db.findMaster(buffer_name)
if buffer_master is None:
    fail(f"library cell {buffer_name} not loaded")
mouth_inset = 4.0                       # um from the stack edge into the middle column
min_band = 20.0                         # narrower gaps between macros hold no cells or pins
max_mouth_height = 120.0                # a tall band's buffers sit near its floor, by the macro's pins
clock_pins = {"CLK", "A_CLK", "GCLK"}

core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    fail("no macros in the database")
middle = (core.xMin() + core.xMax()) / 2
west = [inst for inst in macros if inst.getBBox().xMax() <= middle]
east = [inst for inst in macros if inst.getBBox().xMin() >= middle]
if len(west) + len(east) != len(macros) or not west or not east:
    fail("a macro lies across the core's middle")
west_edge = max(inst.getBBox().xMax() for inst in west)
east_edge = min(inst.getBBox().xMin() for inst in east)


# BANDS
# A stack's bands are the gaps between the macros that span its full width, numbered from the south. The
# IR pairs span part of it, so the region around them (the NW or NE logic and the IR channel) is one band.
# Back-to-back gaps hold no cells or pins.
def stack_bands(stack):
    left = min(inst.getBBox().xMin() for inst in stack)
    right = max(inst.getBBox().xMax() for inst in stack)
    full = sorted((inst.getBBox() for inst in stack
                   if inst.getBBox().xMin() == left and inst.getBBox().xMax() == right), key=lambda box: box.yMin())
    bands = []
    floor = core.yMin()
    for box in full + [None]:
        top = core.yMax() if box is None else box.yMin()
        if top - floor >= min_band * dbu:
            bands.append((floor, top))
        if box is not None:
            floor = box.yMax()
    return bands


bands = {"west": stack_bands(west), "east": stack_bands(east)}
for side, found in bands.items():
    print(f"mouths: {side} bands (um, y): "
          + ", ".join(f"{(low - core.yMin()) / dbu:.1f}-{(high - core.yMin()) / dbu:.1f}" for low, high in found))


def band_of(x, y):
    if west_edge <= x <= east_edge:
        return None
    side = "west" if x < west_edge else "east"
    for index, (low, high) in enumerate(bands[side]):
        if low <= y <= high:
            return (side, index)
    return None


# PIN POSITIONS
# A macro pin's shape lies just inside the macro; it counts in the band that its edge faces.
def iterm_point(iterm):
    inst = iterm.getInst()
    box = inst.getBBox()
    if not inst.getMaster().isBlock():
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    found, x, y = iterm.getAvgXY()
    if not found:
        fail(f"pin {inst.getName()}/{iterm.getMTerm().getName()} has no shape")
    if y - box.yMin() < box.yMax() - y:
        return x, box.yMin() - dbu
    return x, box.yMax() + dbu


def bterm_point(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def is_clock_net(net):
    if net.getSigType() == "CLOCK":
        return True
    return any(iterm.getMTerm().getName() in clock_pins for iterm in net.getITerms())


def mouth_point(band):
    side, index = band
    low, high = bands[side][index]
    y = (low + min(high, low + int(max_mouth_height * dbu))) // 2
    if side == "west":
        return west_edge + int(mouth_inset * dbu), y
    return east_edge - int(mouth_inset * dbu) - buffer_master.getWidth(), y


# STRAY CELLS
# Repair puts long-wire buffers on Steiner trees that cross a stack, and legalization drops them into a pin
# channel. After the clock tree of run m4, 36 such buffers stood in channel D and 18 in channel B with no
# other pin of their nets in the channel, so that each net left the channel's mouth twice. A cell in a
# channel whose nets have no other pin there moves to the middle column, at the median of those pins.
def channel_of(x, y):
    band = band_of(x, y)
    if band is None:
        return None
    low, high = bands[band[0]][band[1]]
    if low == core.yMin() or high == core.yMax():
        return None
    return band


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


moved = defaultdict(int)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or inst.isDoNotTouch() or inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        continue
    box = inst.getBBox()
    channel = channel_of((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    if channel is None:
        continue
    nets = [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
    if not nets or any(is_clock_net(net) for net in nets):
        continue
    others = [iterm_point(iterm) for net in nets for iterm in net.getITerms() if iterm.getInst() != inst]
    others += [bterm_point(bterm) for net in nets for bterm in net.getBTerms()]
    if not others or any(channel_of(*point) == channel for point in others):
        continue
    x = median(point[0] for point in others)
    y = median(point[1] for point in others)
    x = min(max(x, west_edge + int(mouth_inset * dbu)), east_edge - int(mouth_inset * dbu) - master.getWidth())
    inst.setLocation(x, y)
    moved[channel] += 1

for side, index in sorted(moved):
    print(f"mouths: {side} band {index}: {moved[(side, index)]} cells with no other pin there moved to the column")

# NETS
plans = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() not in ("SIGNAL", "RESET", "SCAN") or is_clock_net(net):
        continue
    # Spare ties and their gates are dont_touch.
    if net.isDoNotTouch() or any(iterm.getInst().isDoNotTouch() for iterm in net.getITerms()):
        continue
    driver = None
    sinks = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = ("iterm", iterm, band_of(*iterm_point(iterm)))
        else:
            sinks.append(("iterm", iterm, band_of(*iterm_point(iterm))))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            driver = ("bterm", bterm, band_of(*bterm_point(bterm)))
        else:
            sinks.append(("bterm", bterm, band_of(*bterm_point(bterm))))
    if driver is None or not sinks:
        continue
    per_side = defaultdict(set)
    for _, _, band in [driver] + sinks:
        if band is not None:
            per_side[band[0]].add(band)
    if all(len(found) < 2 for found in per_side.values()):
        continue
    groups = defaultdict(list)
    for kind, term, band in sinks:
        # Output ports stay on their net, whose name is the port's.
        if band is not None and band != driver[2] and kind == "iterm":
            groups[band].append(term)
    if groups:
        plans.append((net, groups))

# BUFFERS
# A later pass numbers its buffers on from the earlier ones.
created = defaultdict(int)
first = 1 + max([int(inst.getName().rsplit("_", 1)[1]) for inst in block.getInsts()
                 if inst.getName().startswith("mouth_")] + [-1])
# Liberty's fanout limit of 8 holds for a mouth buffer too (run z1: 32 loads on one), so a channel's sinks
# are split from west to east into groups of at most 8. A single group's buffer stands at the mouth; with
# several, each stands at the mean position of its group, inside the band.
max_mouth_fanout = 8
for number, (net, groups) in enumerate(plans, start=first):
    for band, iterms in sorted(groups.items()):
        side, index = band
        iterms = sorted(iterms, key=lambda iterm: iterm_point(iterm))
        count = -(-len(iterms) // max_mouth_fanout)
        size = -(-len(iterms) // count)
        for part in range(count):
            name = f"mouth_{side}{index}_{number}" if part == 0 else f"mouth_{side}{index}x{part}_{number}"
            inst = odb.dbInst_create(block, buffer_master, name)
            if inst is None:
                fail(f"could not create {name}")
            group = iterms[part * size:(part + 1) * size]
            if count == 1:
                x, y = mouth_point(band)
            else:
                points = [iterm_point(iterm) for iterm in group]
                x = sum(point[0] for point in points) // len(points)
                y = sum(point[1] for point in points) // len(points)
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            branch = odb.dbNet_create(block, f"{name}_net")
            for iterm in group:
                iterm.disconnect()
                iterm.connect(branch)
            inst.findITerm("A").connect(net)
            inst.findITerm("X").connect(branch)
            created[band] += 1

print(f"mouths: {len(plans)} nets enter more than one channel of a stack; "
      f"{sum(created.values())} mouth buffers")
for band in sorted(created):
    side, index = band
    print(f"mouths: {side} band {index}: {created[band]} buffers")

tcl("global_connect")
tcl("detailed_placement -max_displacement {400 200}")
tcl("check_placement")
design.writeDb(output)
