import os
import re
import sys

import odb
import openroad

source = sys.argv[1] if len(sys.argv) > 1 else os.environ["INPUT"]
output = sys.argv[2] if len(sys.argv) > 2 else os.environ["OUTPUT"]


def fail(message):
    print(f"scan_stitch: {message}", file=sys.stderr)
    # openroad -python prints a traceback on SystemExit, so leave directly.
    sys.stderr.flush()
    os._exit(1)


tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# CHAINS
# Chains 0 to 6 take the clk flops and chain 7 the hclk flops.
chain_domains = ["clk"] * 7 + ["ahb_hclk"]


def ports(prefix):
    found = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(prefix + r"[\W_]*(\d+)[\W_]*", bterm.getName())
        if match:
            found[int(match.group(1))] = bterm
    if sorted(found) != list(range(len(chain_domains))):
        fail(f"{prefix} ports {sorted(found)} do not match {len(chain_domains)} chains")
    return found


scan_in = ports("scan_in")
scan_out = ports("scan_out")
scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    fail("no scan_en port net")
scan_mode = block.findBTerm("scan_mode")
if scan_mode is None or scan_mode.getNet() is None:
    fail("no scan_mode port net")
and_master = design.getDb().findMaster("sg13g2_and2_1")
if and_master is None:
    fail("no sg13g2_and2_1 in the library")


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
        inputs = [term for term in driver.getInst().getITerms() if term.isInputSignal() and term.getNet() is not None]
        clock_inputs = [term for term in inputs if term.getMTerm().getName() in ("CLK", "A")]
        if len(clock_inputs) != 1:
            return None
        net = clock_inputs[0].getNet()
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
domain = {}
for inst in flops:
    if not inst.isPlaced():
        fail(f"{inst.getName()} is not placed")
    domain[inst.getName()] = clock_port(inst.findITerm("CLK"))
    if domain[inst.getName()] not in chain_domains:
        fail(f"{inst.getName()} is clocked from {domain[inst.getName()]}, not from a chain's clock")


# SYNCHRONIZER FIRST STAGES
# No chain may end on one: a flop named stage1, one whose data comes straight from a flop of the other
# domain, or one whose data is a tie, as in the reset synchronizer.
def first_stage(inst):
    if re.search(r"(^|[./])stage1", inst.getName().replace("\\", "")):
        return True
    net = inst.findITerm("D").getNet()
    driver = net.getFirstOutput() if net is not None else None
    if driver is None:
        return False
    source_inst = driver.getInst()
    source_master = source_inst.getMaster().getName()
    if source_master in ("sg13g2_tielo", "sg13g2_tiehi"):
        return True
    return source_inst.getName() in domain and domain[source_inst.getName()] != domain[inst.getName()]


def centre(item):
    box = item.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# ORDER BY LOCATION
# Flops of one domain are sorted along a Hilbert curve over the die and cut into chains of equal length,
# so each chain covers one compact region.
die = block.getDieArea()
side = max(die.dx(), die.dy())


def hilbert(x, y, order=12):
    cells = 1 << order
    x = min(cells - 1, int(x * cells / side))
    y = min(cells - 1, int(y * cells / side))
    index = 0
    step = cells >> 1
    while step:
        rx = 1 if x & step else 0
        ry = 1 if y & step else 0
        index += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = cells - 1 - x
                y = cells - 1 - y
            x, y = y, x
        step >>= 1
    return index


chains = []
for clock in dict.fromkeys(chain_domains):
    members = sorted((inst for inst in flops if domain[inst.getName()] == clock), key=lambda inst: hilbert(*centre(inst)))
    count = chain_domains.count(clock)
    if len(members) < count:
        fail(f"{len(members)} {clock} flops for {count} chains")
    for k in range(count):
        chains.append(members[k * len(members) // count:(k + 1) * len(members) // count])


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ENDS
# Each chain runs from the end nearer its scan input; a synchronizer's first stage at the tail is moved up.
for index, chain in enumerate(chains):
    pin = centre(scan_in[index])
    if distance(centre(chain[-1]), pin) < distance(centre(chain[0]), pin):
        chain.reverse()
    tail = max(k for k, inst in enumerate(chain) if not first_stage(inst))
    chain.append(chain.pop(tail))


# STITCH
def connect(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


def output_net(inst):
    q = inst.findITerm("Q")
    if q.getNet() is None:
        q.connect(odb.dbNet.create(block, f"{inst.getName()}_scan_q"))
    return q.getNet()


length = 0.0
for index, chain in enumerate(chains):
    port_net = scan_in[index].getNet()
    if port_net is None:
        port_net = odb.dbNet.create(block, scan_in[index].getName())
        scan_in[index].connect(port_net)
    # scan_in enters through an AND with scan_mode, for the same reason as scan_out below: the flops'
    # SCD setup check holds whatever scan_en is, and the port's 9 ns outside delay exceeds the period.
    gate = odb.dbInst.create(block, and_master, f"scan_in_gate_{index}")
    x, y = centre(scan_in[index])
    gate.setLocation(int(x), int(y))
    gate.setPlacementStatus("PLACED")
    gate.findITerm("A").connect(port_net)
    gate.findITerm("B").connect(scan_mode.getNet())
    previous_net = odb.dbNet.create(block, f"scan_in_gated_{index}")
    gate.findITerm("X").connect(previous_net)
    previous = centre(scan_in[index])
    for inst in chain:
        connect(inst.findITerm("SCD"), previous_net)
        connect(inst.findITerm("SCE"), scan_enable.getNet())
        length += distance(previous, centre(inst))
        previous_net = output_net(inst)
        previous = centre(inst)

    # The chain end reaches scan_out through an AND with scan_mode. In the functional mode the port then
    # stays at 0, as in the RTL, and carries no clk path: its 9 ns outside delay exceeds the 8.333 ns period.
    gate = odb.dbInst.create(block, and_master, f"scan_out_gate_{index}")
    x, y = centre(scan_out[index])
    gate.setLocation(int(x), int(y))
    gate.setPlacementStatus("PLACED")
    gate.findITerm("A").connect(previous_net)
    gate.findITerm("B").connect(scan_mode.getNet())
    gate_net = odb.dbNet.create(block, f"scan_out_gated_{index}")
    gate.findITerm("X").connect(gate_net)

    # The RTL ties scan_out low until stitching; its tie goes once nothing else uses it.
    old_net = scan_out[index].getNet()
    scan_out[index].disconnect()
    scan_out[index].connect(gate_net)
    if old_net is not None and old_net.getBTermCount() == 0:
        drivers = [iterm.getInst() for iterm in old_net.getITerms() if iterm.isOutputSignal()]
        loads = [iterm for iterm in old_net.getITerms() if iterm.isInputSignal()]
        if not loads:
            odb.dbNet.destroy(old_net)
            for tie in drivers:
                if tie.getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi") and \
                        all(iterm.getNet() is None for iterm in tie.getITerms() if iterm.isOutputSignal()):
                    odb.dbInst.destroy(tie)
    length += distance(previous, centre(scan_out[index]))

# REPORT
for index, chain in enumerate(chains):
    print(f"scan_stitch: chain {index} {chain_domains[index]} {len(chain)} flops, "
          f"first {chain[0].getName()}, last {chain[-1].getName()}")
print(f"scan_stitch: {len(flops)} flops in {len(chains)} chains, {length / dbu / 1000:.1f} mm of Manhattan scan wire")

design.writeDb(output)
