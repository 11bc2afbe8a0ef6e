import heapq
import math
import os
import re
import subprocess
import sys

import odb
import openroad

flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
spare_limit = 30
fanout_limit = 8

# A script's name gives its label in the log and its report names (change1_eco.py: change1).
label = re.sub(r"_eco$", "", os.path.splitext(os.path.basename(sys.argv[0]))[0])
source = os.environ["INPUT"]
output = os.environ["OUTPUT"]
stem = os.path.splitext(output)[0]
reports = os.environ.get("REPORTS", os.path.dirname(output))

# The logic part alone runs on a placed database, to try the rewiring before A0 is routed. Without this
# switch an unrouted input is an error, never a silent skip of the routing part.
logic_only = os.environ.get("ECO_LOGIC_ONLY") == "1"


def fail(message):
    print(f"{label}: {message}", file=sys.stderr)
    for path in (output, f"{stem}.def", f"{stem}.v"):
        if os.path.exists(path):
            os.remove(path)
    # openroad -python prints a traceback on SystemExit, so leave directly.
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


def tcl(command):
    # evalTclString returns an error as text, so the command runs under catch.
    if design.evalTclString(f"catch {{{command}}} flow_message") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set flow_message')}")


# DATABASE
# An earlier output is removed first, so that a failed run leaves none.
for path in (output, f"{stem}.def", f"{stem}.v"):
    if os.path.exists(path):
        os.remove(path)

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
routed = any(net.getWire() is not None for net in block.getNets())
if not routed and not logic_only:
    fail(f"{source} holds no routing; set ECO_LOGIC_ONLY=1 to try the logic part alone")


# NETLIST QUERIES
def find_net(name):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def is_flop(inst):
    return re.match(r"sg13g2_s?dfr", inst.getMaster().getName()) is not None


def is_buffer(inst):
    return re.match(r"sg13g2_buf_\d+$", inst.getMaster().getName()) is not None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def pin_point(iterm):
    return centre(iterm.getInst())


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def port_net(name):
    # The net behind a port's input buffers
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {name}")
    return bterm.getNet()


def iterm_net(inst, pin):
    return inst.findITerm(pin).getNet()


# CLOCK DOMAIN OF A SPARE FLOP
def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source_pin = driver(net)
        if source_pin is None:
            return None
        inputs = [term for term in source_pin.getInst().getITerms()
                  if term.isInputSignal() and term.getNet() is not None and term.getMTerm().getName() in ("A", "CLK")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# SPARES
# A spare is free while every input sits on its cluster's tie nets and its output drives nothing, so the
# spares that an earlier change took are never taken again.
spare_pattern = re.compile(r"spare_(\d+)_(inv|nand|nor|xor|mux|ff)$")
spares = {}
for inst in block.getInsts():
    found = spare_pattern.match(inst.getName())
    if found:
        spares.setdefault(found.group(2), []).append(inst)
used = set()
edits = []            # (spare, role, points it joins)
touched = set()
joined = []           # (cell, pin, net) of every new connection


def is_tie(net):
    source_pin = driver(net) if net else None
    return source_pin is not None and source_pin.getInst().getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi")


def free(inst):
    if inst.getName() in used:
        return False
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "SCE", "SCD", "RESET_B"):
            if not is_tie(iterm.getNet()):
                return False
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            if any(load.getMTerm().getName() != "SCD" for load in loads(iterm.getNet())):
                return False
    return True


def take(kind, points, domain=None, within=()):
    target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    choices = [inst for inst in spares.get(kind, []) if free(inst)]
    if domain is not None:
        # a flop whose output is a chain end drives a scan port and cannot start a synchronizer
        choices = [inst for inst in choices if clock_port(inst.findITerm("CLK")) == domain
                   and not inst.findITerm("Q").getNet().getBTerms()]
    # within: (point, reach) pairs that the spare must lie within
    for point, reach in within:
        choices = [inst for inst in choices if distance(centre(inst), point) <= reach]
    if not choices:
        fail(f"no free spare {kind}" + (f" on {domain}" if domain else "")
             + "".join(f" within {reach:.0f} um of {point[0]:.0f}, {point[1]:.0f}" for point, reach in within))
    inst = min(choices, key=lambda candidate: distance(centre(candidate), target))
    used.add(inst.getName())
    return inst


# CONNECTIONS
def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())
    joined.append((inst, pin, net))


def output_net(inst, pin, name):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is not None:
        net = iterm.getNet()
        if net.getName() != name and block.findNet(name) is None:
            net.rename(name)
    else:
        net = odb.dbNet.create(block, name)
        if net is None:
            fail(f"net {name} exists already")
        iterm.connect(net)
    touched.add(net.getName())
    return net


# EDIT SESSION
# Spare gates are dont_touch, which OpenDB honours on connect: lift it for the edit only.
protected = [inst for kind in spares for inst in spares[kind] if inst.isDoNotTouch()]


def begin():
    if routed:
        tcl(f"source {flow_dir}/corners.tcl")
        tcl("design_settings")
        tcl("set_global_routing_layer_adjustment Metal2 0.65")
        tcl("set_global_routing_layer_adjustment Metal3 0.5")
        tcl("set_global_routing_layer_adjustment Metal4-Metal5 0.0")
        tcl("global_route -start_incremental")
    for inst in protected:
        inst.setDoNotTouch(False)


# READINGS
# flow/readings.py times a routed database at both corners, in both modes and with both revisions of the
# cell Liberty (the kit's, which a chip team reads, and sign-off's), each in a session of its own.
threads = os.environ.get("THREADS", "4")


def readings(database, name, options):
    log = f"{reports}/{label}_{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["python3", os.path.join(flow_dir, "readings.py"), database,
                                 "--out", f"{reports}/{label}_{name}", "--threads", threads] + options,
                                stdin=subprocess.DEVNULL, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    print(text, end="")
    return result.returncode == 0


# LONG CONNECTIONS
# A new gate input more than 300 um from its driver is fed through an even number of spare inverters, the
# chain of free ones that reaches the gate at the least cost, counting each hop's length and 100 um for
# each inverter, with no hop longer than 250 um. Run s6's ECO left u_equalizer.floor_hit 1.45 mm long into
# its NAND, and its Metal3 reached an antenna ratio of 232.75 against 200; on run s8's database the same
# input, 479 um from its driver, still reached 225.27. A metal-only change can add no diode. A
# synchronizer's first stage keeps its direct connection, since the crossing check wants one register's
# output there.
# Until release 1.0 the inverters went in pairs at equal steps, the second beside the first, so every other
# inverter drove a few microns and the next about 290 um: on u_equalizer.floor_hit_take those took 0.66 to
# 0.74 ns on 0.13 pF, and the path to the sticky FLOOR_SEEN flop read +0.101 ns with the kit's Liberty (run
# s28) and -0.104 ns when its first segment came out 0.011 pF longer (run s30). Single inverters at equal
# steps, each the free one nearest its step, left one input 353 um from the inverter before it (run s30's
# trial), with a Metal3 antenna ratio of 218.34.
repeat_length = 300.0
hop_length = 250.0
inverter_cost = 100.0


def inverter_chain(start, end, odd):
    # Dijkstra over (inverter, parity); odd asks for an odd count of inverters
    nodes = [inst for inst in spares.get("inv", []) if free(inst)]
    places = [centre(inst) for inst in nodes]
    best = {(None, 0): 0.0}
    previous = {}
    queue = [(0.0, -1, 0)]
    done = set()
    while queue:
        cost, index, parity = heapq.heappop(queue)
        if (index, parity) in done:
            continue
        done.add((index, parity))
        here = start if index < 0 else places[index]
        if parity == (1 if odd else 0) and index >= 0 and distance(here, end) <= hop_length:
            chain = []
            state = (index, parity)
            while state[0] >= 0:
                chain.append(nodes[state[0]])
                state = previous[state]
            return list(reversed(chain))
        for other, place in enumerate(places):
            hop = distance(here, place)
            if other == index or hop > hop_length:
                continue
            state = (other, 1 - parity)
            total = cost + hop + inverter_cost
            if total < best.get(state, math.inf):
                best[state] = total
                previous[state] = (index, parity)
                heapq.heappush(queue, (total, other, 1 - parity))
    fail(f"no chain of free spare inverters with hops of at most {hop_length:.0f} um from "
         f"{start[0]:.0f}, {start[1]:.0f} to {end[0]:.0f}, {end[1]:.0f}")


# CRITICAL DRIVERS
# A new input on a net whose setup slack at the slow corner is below 0.5 ns, in the kit's cell Liberty or
# in sign-off's, gets its first inverter beside the driver, so that the net itself gains a short stub and
# one inverter input. In release 1.0, change 2 hung 0.05 pF of wire on u_equalizer.floor_hit_reg/Q (an
# sg13g2_sdfrbpq_1), which took the path to s5_recip_digits[10] from +0.206 to -0.137 ns with the kit's
# Liberty (run s28).
tap_slack = 0.5


def critical_nets(candidates):
    pins = {}
    for net in candidates:
        source_pin = driver(net)
        pins[f"{source_pin.getInst().getName()}/{source_pin.getMTerm().getName()}"] = net.getName()
    if not pins:
        return {}
    os.makedirs(reports, exist_ok=True)
    pin_file = f"{reports}/{label}_tap_pins.txt"
    with open(pin_file, "w") as handle:
        handle.write("\n".join(sorted(pins)) + "\n")
    if not readings(source, "taps", ["--corners", "slow", "--pins", pin_file, "--list-max", "0", "--list-min", "0"]):
        fail("the readings of the tapped nets failed")
    slacks = {}
    with open(f"{reports}/{label}_taps/pins.txt") as handle:
        for line in handle:
            name, slack = line.split()
            slacks[pins[name]] = float(slack)
    if set(slacks) != set(pins.values()):
        fail(f"no slack for {sorted(set(pins.values()) - set(slacks))}")
    for name, slack in sorted(slacks.items()):
        print(f"{label}: tapped net {name}, setup slack {slack:.3f} ns at the slow corner")
    return {name: slack for name, slack in slacks.items() if slack < tap_slack}


def add_repeaters(change, keep_direct=()):
    taps = []
    for inst, pin, net in list(joined):
        source_pin = driver(net)
        if not spare_pattern.match(inst.getName()) or pin in ("RESET_B", "CLK") or source_pin is None:
            continue
        if inst in keep_direct or is_tie(net) or iterm_net(inst, pin) != net:
            continue
        taps.append((inst, pin, net))
    existing = [net for _, _, net in taps if not spare_pattern.match(driver(net).getInst().getName())]
    critical = critical_nets(existing) if routed else {}

    for inst, pin, net in taps:
        start = pin_point(driver(net))
        end = centre(inst)
        span = distance(start, end)
        chain = []
        reason = ""
        if net.getName() in critical:
            first = take("inv", [start], within=[(start, hop_length)])
            chain = [first] + inverter_chain(centre(first), end, odd=True)
            reason = f", first beside the driver, {critical[net.getName()]:.3f} ns"
        elif span > repeat_length:
            chain = inverter_chain(start, end, odd=False)
        feed = net
        for step, repeater in enumerate(chain, 1):
            used.add(repeater.getName())
            connect(repeater, "A", feed)
            feed = output_net(repeater, "Y", f"{net.getName()}_{inst.getName()}_r{step}")
            role = f"{change}: repeater {step} of {len(chain)} for {net.getName()}, {span:.0f} um"
            edits.append((repeater, role + (reason if step == 1 else ""), [start if step == 1 else centre(chain[step - 2])]))
        if feed is not net:
            connect(inst, pin, feed)


# REPORT AND ROUTING
def finish():
    for inst in protected:
        inst.setDoNotTouch(True)

    # nets that the change loads beyond the fanout limit
    for name in sorted(touched):
        net = block.findNet(name)
        if net is not None and driver(net) is not None and len(loads(net)) > fanout_limit:
            print(f"{label}: {name} drives {len(loads(net))} loads, over the fanout limit of {fanout_limit}")

    # spare list
    lines = [f"{'spare':<16} {'cell':<18} {'x um':>7} {'y um':>7} {'far pin um':>10}  role"]
    for inst, role, points in edits:
        x, y = centre(inst)
        far = max(distance((x, y), point) for point in points)
        lines.append(f"{inst.getName():<16} {inst.getMaster().getName():<18} {x:7.1f} {y:7.1f} {far:10.1f}  {role}")
    kinds = {}
    for inst, _, _ in edits:
        kind = spare_pattern.match(inst.getName()).group(2)
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    lines.append(f"{len(edits)} spare gates ({summary}), limit {spare_limit}; {len(touched)} nets touched")
    for line in lines:
        print(f"{label}: {line}")
    os.makedirs(reports, exist_ok=True)
    with open(f"{reports}/spares_{label}.txt", "w") as handle:
        handle.write(f"{source} -> {output}\n" + "\n".join(lines) + "\n")
    if len(edits) > spare_limit:
        fail(f"{len(edits)} spare gates, more than {spare_limit}")

    # The wires of every touched net are destroyed and routed again; the rest of the routing stays.
    if routed:
        for name in sorted(touched):
            net = block.findNet(name)
            if net is not None and net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        tcl("global_route -end_incremental")

        # This detailed_route takes its layers from set_routing_layers only (DRT-0509); Metal1 is open to
        # it, as to the flow's own detailed route.
        tcl("set_routing_layers -signal Metal1-Metal5")
        tcl(f"detailed_route -output_drc {reports}/{label}_drc.rpt -verbose 1")
        with open(f"{reports}/{label}_drc.rpt") as handle:
            markers = handle.read().count("violation type")
        if markers:
            fail(f"detailed route left {markers} DRC markers (see {reports}/{label}_drc.rpt)")

        # A diode would be a new cell, so an antenna violation is an error here.
        antennas = design.evalTclString(f"check_antennas -report_file {reports}/{label}_antennas.rpt")
        print(f"{label}: check_antennas: {antennas} violations")
        if antennas != "0":
            fail(f"{antennas} antenna violations (see {reports}/{label}_antennas.rpt)")
    else:
        print(f"{label}: logic part only (ECO_LOGIC_ONLY=1); no routing was changed")

    design.writeDb(output)
    tcl(f"write_def {stem}.def")
    tcl(f"write_verilog {stem}.v")

    # The result must keep a setup and hold slack of at least 0 in every reading.
    if routed and not readings(output, "readings", ["--check"]):
        fail(f"{output} has a negative slack in a reading (see {reports}/{label}_readings/readings.rpt)")
