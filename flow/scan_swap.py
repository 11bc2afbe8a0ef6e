import collections
import os
import sys

import odb
import openroad

flow_dir = os.path.dirname(os.path.abspath(__file__))
source = sys.argv[1] if len(sys.argv) > 1 else os.environ["INPUT"]
output = sys.argv[2] if len(sys.argv) > 2 else os.environ["OUTPUT"]


def fail(message):
    print(f"scan_swap: {message}", file=sys.stderr)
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
tcl(f"source {flow_dir}/common.tcl")
block = design.getBlock()
db = block.getDb()

# SCAN TWINS
# A flop whose inverted output is used keeps it; every other one takes the Q-only twin, which is smaller.
twins = {
    "sg13g2_dfrbpq_1": ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_1"),
    "sg13g2_dfrbpq_2": ("sg13g2_sdfrbpq_2", "sg13g2_sdfrbpq_2"),
    "sg13g2_dfrbp_1": ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbp_1"),
    "sg13g2_dfrbp_2": ("sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_2"),
}
scan_masters = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfbbp_1"}
clock_gates = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"library cell {name} not loaded")
    return found


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / block.getDbUnitsPerMicron() ** 2


scan_en_port = block.findBTerm("scan_en")
if scan_en_port is None or scan_en_port.getNet() is None:
    fail("no scan_en port net")
scan_en = scan_en_port.getNet()

# SEQUENTIAL CELLS
flops = []
others = []
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name in twins or name in scan_masters:
        flops.append(inst)
    elif name not in clock_gates and design.isSequential(inst.getMaster()):
        others.append(inst)
if others:
    fail("sequential cells without a scan twin: " + " ".join(f"{inst.getName()} ({inst.getMaster().getName()})"
                                                             for inst in others[:20]))

# SWAP
swaps = collections.Counter()
area_before = sum(area(inst) for inst in flops)
area_after = 0.0
for inst in flops:
    old_master = inst.getMaster().getName()
    if old_master in scan_masters:
        new = inst
    else:
        pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")}
        q_only, with_qn = twins[old_master]
        twin = with_qn if "Q_N" in pins else q_only
        name = inst.getName()
        location = inst.getLocation()
        orient = inst.getOrient()
        status = inst.getPlacementStatus()
        odb.dbInst.destroy(inst)
        new = odb.dbInst.create(block, master(twin), name)
        if status != "NONE":
            new.setOrient(orient)
            new.setLocation(*location)
            new.setPlacementStatus(status)
        for pin, net in pins.items():
            new.findITerm(pin).connect(net)
        swaps[f"{old_master} -> {twin}"] += 1

    # Scan data stays on the flop's own output until the chains are stitched by location.
    q = new.findITerm("Q")
    if q.getNet() is None:
        q_net = odb.dbNet.create(block, f"{new.getName()}_scan_q")
        q.connect(q_net)
    new.findITerm("SCD").connect(q.getNet())
    new.findITerm("SCE").connect(scan_en)
    area_after += area(new)

# REPORT
for swap, count in sorted(swaps.items()):
    print(f"scan_swap: {count:6d} {swap}")
print(f"scan_swap: {len(flops)} flops, {len(flops) - sum(swaps.values())} already scan, "
      f"flop area {area_before:.0f} -> {area_after:.0f} um2")
if not flops:
    fail("no flops found")

design.writeDb(output)
