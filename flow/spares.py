import os
import sys

import numpy
import odb
import openroad

source = sys.argv[1] if len(sys.argv) > 1 else os.environ["INPUT"]
output = sys.argv[2] if len(sys.argv) > 2 else os.environ["OUTPUT"]


def fail(message):
    print(f"spares: {message}", file=sys.stderr)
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

# TARGETS
reach = 150.0                           # every placed cell within this distance of each spare type
reach_margin = 15.0                     # left for legalization and the cluster's own extent
area_share = 0.028                      # before repair; repair and the tree dilute it by about a seventh
min_hclk_flops = 4                      # spare hclk flops near the register file

# CLUSTER CONTENTS
# Each gate input and the flop's data input sit on a tie-low net of at most eight loads; the flop's reset
# is tied inactive. Gates and ties are dont_touch, the flop stays free for the clock tree builder.
gates = [("inv", "sg13g2_inv_1", ["A"]), ("nand", "sg13g2_nand2_1", ["A", "B"]),
         ("nor", "sg13g2_nor2_1", ["A", "B"]), ("xor", "sg13g2_xor2_1", ["A", "B"]),
         ("mux", "sg13g2_mux2_1", ["A0", "A1", "S"])]
flop_master = "sg13g2_sdfrbpq_1"
masters = {name: db.findMaster(name) for _, name, _ in gates}
masters.update({name: db.findMaster(name) for name in (flop_master, "sg13g2_tielo", "sg13g2_tiehi")})
for name, master in masters.items():
    if master is None:
        fail(f"library cell {name} not loaded")


def cell_area(master):
    return master.getWidth() * master.getHeight() / dbu**2


cluster_area = sum(cell_area(master) for name, master in masters.items() if name != "sg13g2_tielo") \
    + 2 * cell_area(masters["sg13g2_tielo"])

# PLACED CELLS
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
if not cells:
    fail("no placed cells")
if any(inst.getName().startswith("spare_") for inst in cells):
    fail("spares already present")
centres = numpy.array([[(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 / dbu,
                        (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / dbu] for inst in cells])
design_area = sum(cell_area(inst.getMaster()) for inst in cells)


# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches through buffers, inverters and clock gates.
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
        inst = driver.getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        clock_inputs = [term for term in inputs if term.getMTerm().getName() in ("CLK", "A")]
        if len(clock_inputs) != 1:
            return None
        net = clock_inputs[0].getNet()
    return None


flops = [k for k, inst in enumerate(cells) if inst.getMaster().getName().startswith("sg13g2_sdf")]
domains = numpy.array([clock_port(cells[k].findITerm("CLK")) for k in flops])
flop_centres = centres[flops]
clock_nets = {}
for port in ("clk", "ahb_hclk"):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no net on clock port {port}")
    clock_nets[port] = bterm.getNet()
scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    fail("no scan_en port net")

# PLACEABLE POINTS
# Cluster centres snap to row sites outside the soft blockages at the channel mouths. Reach is checked over
# every row, so that cells added later by repair and the clock tree are covered too.
mouths = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]


def row_points(step, skip_mouths):
    found = []
    for row in block.getRows():
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) // 2
        for x in range(box.xMin() + step * dbu // 2, box.xMax(), step * dbu):
            if not skip_mouths or not any(m.xMin() <= x <= m.xMax() and m.yMin() <= y <= m.yMax() for m in mouths):
                found.append((x / dbu, y / dbu))
    return numpy.array(found)


points = row_points(4, True)


def snap(targets):
    chosen = []
    for target in targets:
        chosen.append(points[numpy.argmin(((points - target) ** 2).sum(axis=1))])
    return numpy.array(chosen)


def nearest(from_points, to_points):
    best = numpy.full(len(from_points), numpy.inf)
    for start in range(0, len(to_points), 64):
        block_distance = numpy.sqrt(((from_points[:, None, :] - to_points[None, start:start + 64, :]) ** 2).sum(axis=2))
        best = numpy.minimum(best, block_distance.min(axis=1))
    return best


# CLUSTER SITES
# k-means over the row area spreads the clusters evenly; places still out of reach then get clusters of
# their own.
count = int(numpy.ceil(area_share * design_area / ((1 - area_share) * cluster_area)))
area_points = row_points(8, False)
generator = numpy.random.default_rng(1)
sites = area_points[generator.choice(len(area_points), count, replace=False)]
for _ in range(30):
    labels = numpy.zeros(len(area_points), dtype=int)
    best = numpy.full(len(area_points), numpy.inf)
    for k, site in enumerate(sites):
        distance = ((area_points - site) ** 2).sum(axis=1)
        closer = distance < best
        best[closer] = distance[closer]
        labels[closer] = k
    for k in range(len(sites)):
        members = labels == k
        if members.any():
            sites[k] = area_points[members].mean(axis=0)
sites = snap(sites)
while True:
    distance = nearest(area_points, sites)
    worst = int(numpy.argmax(distance))
    if distance[worst] <= reach - reach_margin:
        break
    sites = numpy.vstack([sites, snap([area_points[worst]])])

# CLOCK OF EACH SPARE FLOP
neighbours = 20
spare_domains = []
for site in sites:
    order = numpy.argsort(((flop_centres - site) ** 2).sum(axis=1))[:neighbours]
    hclk = numpy.count_nonzero(domains[order] == "ahb_hclk")
    spare_domains.append("ahb_hclk" if hclk * 2 > neighbours else "clk")
if spare_domains.count("ahb_hclk") < min_hclk_flops:
    hclk_flops = flop_centres[domains == "ahb_hclk"]
    if len(hclk_flops) == 0:
        fail("no hclk flops found")
    register_file = hclk_flops.mean(axis=0)
    for k in numpy.argsort(((sites - register_file) ** 2).sum(axis=1))[:min_hclk_flops]:
        spare_domains[k] = "ahb_hclk"


# CREATE
def create(name, master_name, x, y):
    inst = odb.dbInst.create(block, masters[master_name], name)
    inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))
    inst.setPlacementStatus("PLACED")
    return inst


def connect(inst, pin, net):
    inst.findITerm(pin).connect(net)


site_width = masters["sg13g2_inv_1"].getWidth() / 3 / dbu
row_height = masters["sg13g2_inv_1"].getHeight() / dbu
kept = []
for k, (site, domain) in enumerate(zip(sites, spare_domains)):
    prefix = f"spare_{k:03d}"
    low_a = odb.dbNet.create(block, f"{prefix}_low_a")
    low_b = odb.dbNet.create(block, f"{prefix}_low_b")
    high = odb.dbNet.create(block, f"{prefix}_high")
    q = odb.dbNet.create(block, f"{prefix}_q")

    # Lower row: the flop and its ties. Upper row: the gates.
    x = round((site[0] - 11) / site_width) * site_width
    y = site[1] - row_height / 2
    flop = create(f"{prefix}_ff", flop_master, x, y)
    x += masters[flop_master].getWidth() / dbu
    ties = []
    for name, master_name, net, pin in ((f"{prefix}_tie_lo_a", "sg13g2_tielo", low_a, "L_LO"),
                                         (f"{prefix}_tie_lo_b", "sg13g2_tielo", low_b, "L_LO"),
                                         (f"{prefix}_tie_hi", "sg13g2_tiehi", high, "L_HI")):
        tie = create(name, master_name, x, y)
        connect(tie, pin, net)
        ties.append(tie)
        x += masters[master_name].getWidth() / dbu
    connect(flop, "D", low_b)
    connect(flop, "RESET_B", high)
    connect(flop, "SCE", scan_enable.getNet())
    connect(flop, "CLK", clock_nets[domain])
    connect(flop, "Q", q)
    connect(flop, "SCD", q)

    x = round((site[0] - 7) / site_width) * site_width
    y += row_height
    loads = 0
    for kind, master_name, pins in gates:
        gate = create(f"{prefix}_{kind}", master_name, x, y)
        for pin in pins:
            connect(gate, pin, low_a if loads < 5 else low_b)
            loads += 1
        kept.append(gate)
        x += masters[master_name].getWidth() / dbu
    kept += ties

# Supplies are joined before dont_touch is set, since global_connect skips dont_touch cells.
tcl("global_connect")
for inst in kept:
    inst.setDoNotTouch(True)

# REPORT
spare_area = len(sites) * cluster_area
share = spare_area / (design_area + spare_area)
distance = nearest(area_points, sites)
print(f"spares: {len(sites)} clusters ({count} for area), {spare_area:.0f} um2, "
      f"{100 * share:.2f}% of {design_area + spare_area:.0f} um2")
print(f"spares: farthest row site {distance.max():.1f} um from a cluster centre, "
      f"{spare_domains.count('ahb_hclk')} hclk and {spare_domains.count('clk')} clk flops")
if not 0.02 <= share <= 0.03:
    fail(f"spare area {100 * share:.2f}% outside 2 to 3%")

design.writeDb(output)
