import math
import os
import random
import re
import sys

import odb
import openroad

source = os.environ["INPUT"]
output = os.environ["OUTPUT"]
flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")

# The logic part alone runs on a placed database, to try the rewiring before A0 is routed. Without this
# switch an unrouted input is an error, never a silent skip of the routing part.
logic_only = os.environ.get("ECO_LOGIC_ONLY") == "1"


def fail(message):
    print(f"a1_eco: {message}", file=sys.stderr)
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


def net_points(net):
    return [pin_point(iterm) for iterm in net.getITerms()] + \
           [((b.getBBox().xMin() + b.getBBox().xMax()) / 2 / dbu, (b.getBBox().yMin() + b.getBBox().yMax()) / 2 / dbu)
            for b in net.getBTerms()]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# LIBERTY FUNCTIONS
# Output functions of the kit's cells, for the search of decoded nets by their function below.
liberty = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                       "sg13g2_stdcell_slow_1p08V_125C.lib")
functions = {}
with open(liberty) as handle:
    text = handle.read()
for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
    name = re.match(r'\s*"?(\w+)"?', chunk).group(1)
    for pin, body in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)', chunk, re.S):
        found = re.search(r'function\s*:\s*"([^"]*)"', body)
        if found and re.search(r"direction\s*:\s*\"?output", body):
            functions[(name, pin)] = found.group(1)


def evaluate(expression, values, mask):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in sorted(values, key=len, reverse=True):
        python = re.sub(rf"\b{pin}\b", f"v['{pin}']", python)
    return eval(python, {}, {"v": values}) & mask


def simulate(net, values, mask):
    # Random words on every leaf (ports and flop outputs) give each net in the cone a signature; two nets
    # with equal signatures over all draws are taken as the same function.
    if net.getId() in values:
        return values[net.getId()]
    source_pin = driver(net)
    inst = source_pin.getInst() if source_pin else None
    if inst is None or is_flop(inst):
        values[net.getId()] = random.getrandbits(width) & mask
        return values[net.getId()]
    master = inst.getMaster().getName()
    if master == "sg13g2_tielo":
        values[net.getId()] = 0
        return 0
    if master == "sg13g2_tiehi":
        values[net.getId()] = mask
        return mask
    expression = functions.get((master, source_pin.getMTerm().getName()))
    if expression is None:
        fail(f"no Liberty function for {master}/{source_pin.getMTerm().getName()}")
    inputs = {}
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            inputs[iterm.getMTerm().getName()] = simulate(iterm.getNet(), values, mask)
    values[net.getId()] = evaluate(expression, inputs, mask)
    return values[net.getId()]


def cone_nets(net, depth, found):
    if depth < 0 or net.getId() in found:
        return found
    found[net.getId()] = net
    source_pin = driver(net)
    if source_pin is not None and not is_flop(source_pin.getInst()):
        for iterm in source_pin.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                cone_nets(iterm.getNet(), depth - 1, found)
    return found


def port_net(name):
    # The net behind a port's input buffers
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {name}")
    return bterm.getNet()


# HOOKS AND TARGETS
# Change 1: the hook tx2_sign_load is a buffer of the configured polarity with no loads; the slot and
# pass C loads read the polarity register's net directly.
sign_hook = find_net("u_frame_ctrl.tx2_sign_load")
frame_odd = find_net("u_frame_ctrl.load_frame_odd")
hook_buffer = driver(sign_hook)
if hook_buffer is None or not is_buffer(hook_buffer.getInst()):
    fail("tx2_sign_load is not driven by a buffer")
polarity = hook_buffer.getInst().findITerm("A").getNet()
while driver(polarity) is not None and is_buffer(driver(polarity).getInst()):
    polarity = driver(polarity).getInst().findITerm("A").getNet()
polarity_flop = driver(polarity).getInst() if driver(polarity) else None
if polarity_flop is None or not is_flop(polarity_flop):
    fail(f"the TX2 polarity net {polarity.getName()} does not come from a register")


def endpoints(iterm, seen=None, depth=12):
    # Flops whose data input the pin reaches through logic
    seen = set() if seen is None else seen
    inst = iterm.getInst()
    if is_flop(inst):
        return {inst.getName()} if iterm.getMTerm().getName() == "D" else set()
    if depth == 0 or inst.getName() in seen:
        return set()
    seen.add(inst.getName())
    reached = set()
    for out in inst.getITerms():
        if out.isOutputSignal() and out.getNet() is not None:
            for load in loads(out.getNet()):
                reached |= endpoints(load, seen, depth - 1)
    return reached


sign_loads = []
for iterm in loads(polarity):
    if iterm.getInst() == hook_buffer.getInst() or iterm.getMTerm().getName() == "SCD":
        continue
    reached = endpoints(iterm)
    context = {name for name in reached if name.startswith("u_frame_ctrl.")}
    if context and context != reached:
        fail(f"{iterm.getInst().getName()} feeds the frame contexts and other registers: {sorted(reached)}")
    if context:
        sign_loads.append(iterm)
if not sign_loads:
    fail("no frame-context load on the TX2 polarity net")

# Change 2, core side: floor_hit and its stage's advance, and the status clear pulse.
floor_hit = find_net("u_equalizer.floor_hit")
floor_take = find_net("u_equalizer.floor_hit_take")
clear_pulse = find_net("status_clear_pulse")
for net in (floor_hit, floor_take, clear_pulse, frame_odd):
    if driver(net) is None:
        fail(f"{net.getName()} has no driver")

# Change 2, register side: FLOOR_SEEN's read register drives ahb_hrdata[18], which A0 ties low.
read_port = port_net("ahb_hrdata[18]")
read_buffer = driver(read_port)
while read_buffer is not None and is_buffer(read_buffer.getInst()):
    upstream = read_buffer.getInst().findITerm("A")
    if driver(upstream.getNet()) is not None and is_buffer(driver(upstream.getNet()).getInst()):
        read_buffer = driver(upstream.getNet())
    else:
        break
tie_pin = read_buffer.getInst().findITerm("A") if read_buffer else None
if tie_pin is None or driver(tie_pin.getNet()) is None or \
        driver(tie_pin.getNet()).getInst().getMaster().getName() != "sg13g2_tielo":
    fail("ahb_hrdata[18] is not a buffered tie-low in A0")

# The STATUS bit 17 register's cone holds the read strobe and the STATUS address decode. They are found
# by their function, since synthesis left them without names.
status_reg = driver(port_net("ahb_hrdata[17]"))
while status_reg is not None and not is_flop(status_reg.getInst()):
    status_reg = driver(status_reg.getInst().findITerm("A").getNet()) if is_buffer(status_reg.getInst()) else None
if status_reg is None:
    fail("ahb_hrdata[17] does not come from a register")
candidates = cone_nets(status_reg.getInst().findITerm("D").getNet(), 6, {})
width = 2048
mask = (1 << width) - 1
random.seed(1)
values = {}
# The upper address bits are mostly 0, so that the draws hit the register window often.
for bit in range(12):
    word = random.getrandbits(width)
    if bit >= 5:
        word &= random.getrandbits(width) & random.getrandbits(width)
    values[port_net(f"ahb_haddr[{bit}]").getId()] = word
for net in candidates.values():
    simulate(net, values, mask)
address = [simulate(port_net(f"ahb_haddr[{bit}]"), values, mask) for bit in range(12)]
strobe = [simulate(port_net(name), values, mask) for name in ("ahb_hsel", "ahb_htrans[1]", "ahb_hready", "ahb_hwrite")]
status_hit = mask
for bit in range(2, 12):
    status_hit &= address[bit] if bit == 4 else ~address[bit]
load_read = strobe[0] & strobe[1] & strobe[2] & ~strobe[3] & mask


def by_function(signature, what):
    if signature in (0, mask):
        fail(f"the draws never change {what}")
    matches = [net for net in candidates.values() if values.get(net.getId()) == signature]
    if not matches:
        fail(f"no net computes {what} in the cone of {status_reg.getInst().getName()}")
    return min(matches, key=lambda net: len(net.getName()))


not_status_hit = by_function(~status_hit & mask, "the inverted STATUS address decode")
read_strobe = by_function(load_read, "the read strobe")
status_written = find_net("h_status_clear")          # STATUS in its write data phase
clear_tag = find_net("u_cdc_bridge.status_tag")
clear_toggle = find_net("u_cdc_bridge.clear_tgl")
pending_flop = block.findInst("u_cdc_bridge.clear_pending_reg")
if pending_flop is None or pending_flop.getMaster().getName() not in ("sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1"):
    fail("no reset-to-zero register u_cdc_bridge.clear_pending_reg")
# clear_pending resets to 1 and every flop resets to 0, so the register holds its inverse.
no_clear_pending = pending_flop.findITerm("Q").getNet()
tag_match = [load.getInst().findITerm("Y").getNet() for load in loads(clear_tag)
             if load.getInst().getMaster().getName().startswith("sg13g2_xnor2")
             and load.getInst().findITerm("A" if load.getMTerm().getName() == "B" else "B").getNet() == clear_toggle]
if not tag_match:
    fail("no XNOR of status_tag and clear_tgl")
tag_match = tag_match[0]


# RESETS
fanout_limit = 8
def reset_root(net):
    while driver(net) is not None and is_buffer(driver(net).getInst()):
        net = driver(net).getInst().findITerm("A").getNet()
    return net


core_reset = reset_root(driver(floor_hit).getInst().findITerm("RESET_B").getNet())
hclk_reset = reset_root(block.findInst("u_cdc_bridge.clear_tgl_reg").findITerm("RESET_B").getNet())


def reset_net_near(root, point):
    # A net of the reset's buffer tree with a free load, the one with a load nearest to the point. The kit's
    # fanout limit is 8: run s9's A1 hung two spare flops on reset nets that had 8 loads already.
    best = None
    for net in block.getNets():
        pins = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "RESET_B"]
        if not pins or len(loads(net)) >= fanout_limit or reset_root(net) != root:
            continue
        for iterm in pins:
            gap = distance(pin_point(iterm), point)
            if best is None or gap < best[0]:
                best = (gap, net)
    if best is None:
        fail(f"no reset net from {root.getName()}")
    return best[1]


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
# A spare is free while every input sits on its cluster's tie nets and its output drives nothing.
spare_pattern = re.compile(r"spare_(\d+)_(inv|nand|nor|xor|mux|ff)$")
spares = {}
for inst in block.getInsts():
    found = spare_pattern.match(inst.getName())
    if found:
        spares.setdefault(found.group(2), []).append(inst)
used = set()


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


def take(kind, points, domain=None):
    target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    choices = [inst for inst in spares.get(kind, []) if free(inst)]
    if domain is not None:
        # a flop whose output is a chain end drives a scan port and cannot start a synchronizer
        choices = [inst for inst in choices if clock_port(inst.findITerm("CLK")) == domain
                   and not inst.findITerm("Q").getNet().getBTerms()]
    if not choices:
        fail(f"no free spare {kind}" + (f" on {domain}" if domain else ""))
    inst = min(choices, key=lambda candidate: distance(centre(candidate), target))
    used.add(inst.getName())
    return inst


edits = []            # (spare, role, points it joins)
touched = set()


joined = []          # (cell, pin, net) of every new connection


def iterm_net(inst, pin):
    return inst.findITerm(pin).getNet()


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


# GLOBAL ROUTE, BEFORE THE EDITS
if routed:
    tcl(f"source {flow_dir}/corners.tcl")
    tcl("design_settings")
    tcl("set_global_routing_layer_adjustment Metal2 0.65")
    tcl("set_global_routing_layer_adjustment Metal3 0.5")
    tcl("set_global_routing_layer_adjustment Metal4-Metal5 0.15")
    tcl("global_route -start_incremental")

# Spare gates are dont_touch, which OpenDB honours on connect: lift it for the edit only.
protected = [inst for kind in spares for inst in spares[kind] if inst.isDoNotTouch()]
for inst in protected:
    inst.setDoNotTouch(False)

# CHANGE 1: TX2 SIGN ON ALTERNATE FRAMES
# One XOR of the configured polarity and the loaded frame's bit 0 onto the context loads. The hook net keeps
# its name and now carries the XOR; its A0 buffer is left without a load.
load_points = [pin_point(iterm) for iterm in sign_loads]
xor = take("xor", load_points + [centre(polarity_flop), pin_point(driver(frame_odd))])
hook_buffer.disconnect()
touched.add(sign_hook.getName())
connect(xor, "A", polarity)
connect(xor, "B", frame_odd)
xor.findITerm("X").connect(sign_hook)
for iterm in sign_loads:
    connect(iterm.getInst(), iterm.getMTerm().getName(), sign_hook)
edits.append((xor, "change 1: tx2_sign_load = cfg_tx2_neg ^ load_frame_odd", load_points))

# CHANGE 2: FLOOR_SEEN
# Register side first, since the core side is placed between it and the equalizer.
read_points = [pin_point(read_buffer), pin_point(driver(read_strobe)), pin_point(driver(not_status_hit))]
seen_read = take("ff", read_points, "ahb_hclk")
sync_second = take("ff", read_points + [pin_point(driver(tag_match))], "ahb_hclk")
sync_first = take("ff", [centre(sync_second), pin_point(driver(clear_pulse))], "ahb_hclk")
sticky = take("ff", [centre(sync_first), pin_point(driver(clear_pulse))], "clk")

# sticky flop: D = floor_hit & take | sticky & !clear, an event winning over the clear
sticky_q = output_net(sticky, "Q", "u_equalizer.floor_seen")
hit_nand = take("nand", [pin_point(driver(floor_hit)), pin_point(driver(floor_take)), centre(sticky)])
hold_inv = take("inv", [centre(sticky)])
hold_nor = take("nor", [centre(sticky)])
hold_mux = take("mux", [centre(sticky)])
mux_high = block.findInst(re.sub(r"_mux$", "_tie_hi", hold_mux.getName()))
if mux_high is None or mux_high.findITerm("L_HI").getNet() is None:
    fail(f"no tie-high beside {hold_mux.getName()}")
hit_n = output_net(hit_nand, "Y", "u_equalizer.floor_event_n")
connect(hit_nand, "A", floor_hit)
connect(hit_nand, "B", floor_take)
sticky_n = output_net(hold_inv, "Y", "u_equalizer.floor_seen_n")
connect(hold_inv, "A", sticky_q)
keep = output_net(hold_nor, "Y", "u_equalizer.floor_seen_keep")
connect(hold_nor, "A", sticky_n)
connect(hold_nor, "B", clear_pulse)
sticky_d = output_net(hold_mux, "X", "u_equalizer.floor_seen_next")
connect(hold_mux, "S", hit_n)
connect(hold_mux, "A0", mux_high.findITerm("L_HI").getNet())
connect(hold_mux, "A1", keep)
connect(sticky, "D", sticky_d)
connect(sticky, "RESET_B", reset_net_near(core_reset, centre(sticky)))
edits += [(sticky, "change 2: sticky FLOOR_SEEN, clk", [centre(hold_mux), pin_point(driver(clear_pulse))]),
          (hit_nand, "change 2: floor_hit & floor_hit_take", [pin_point(driver(floor_hit)), pin_point(driver(floor_take))]),
          (hold_inv, "change 2: sticky hold", [centre(sticky)]),
          (hold_nor, "change 2: sticky hold and clear", [centre(sticky), pin_point(driver(clear_pulse))]),
          (hold_mux, "change 2: sticky next state", [centre(sticky), centre(hit_nand)])]

# synchronizer, hclk
first_q = output_net(sync_first, "Q", "u_cdc_bridge.u_floor_seen_sync.stage1")
connect(sync_first, "D", sticky_q)
second_q = output_net(sync_second, "Q", "u_cdc_bridge.floor_seen_sync")
connect(sync_second, "D", first_q)
for flop in (sync_first, sync_second):
    connect(flop, "RESET_B", reset_net_near(hclk_reset, centre(flop)))
edits += [(sync_first, "change 2: synchronizer stage 1, hclk", [centre(sticky)]),
          (sync_second, "change 2: synchronizer stage 2, hclk", [centre(sync_first)])]

# read data: bit 18 = load_read ? hit[STATUS] & !write_hit[STATUS] & floor_seen_sync & !clear_mask : held
open_points = [pin_point(driver(tag_match)), centre(pending_flop)]
mask_nand = take("nand", open_points)
decode_nor = take("nor", read_points + [pin_point(driver(status_written))])
value_nand = take("nand", [centre(sync_second), centre(decode_nor)])
value_nor = take("nor", [centre(mask_nand), centre(value_nand)])
read_mux = take("mux", [centre(seen_read), centre(value_nor), pin_point(driver(read_strobe))])
masked_n = output_net(mask_nand, "Y", "u_cdc_bridge.floor_seen_open_n")
connect(mask_nand, "A", tag_match)
connect(mask_nand, "B", no_clear_pending)
decoded = output_net(decode_nor, "Y", "u_ahb_regs.floor_seen_hit")
connect(decode_nor, "A", not_status_hit)
connect(decode_nor, "B", status_written)
value_n = output_net(value_nand, "Y", "u_ahb_regs.floor_seen_value_n")
connect(value_nand, "A", second_q)
connect(value_nand, "B", decoded)
value = output_net(value_nor, "Y", "u_ahb_regs.floor_seen_value")
connect(value_nor, "A", masked_n)
connect(value_nor, "B", value_n)
seen_q = output_net(seen_read, "Q", "u_ahb_regs.floor_seen_q")
read_d = output_net(read_mux, "X", "u_ahb_regs.floor_seen_next")
connect(read_mux, "S", read_strobe)
connect(read_mux, "A0", seen_q)
connect(read_mux, "A1", value)
connect(seen_read, "D", read_d)
connect(seen_read, "RESET_B", reset_net_near(hclk_reset, centre(seen_read)))
connect(tie_pin.getInst(), "A", seen_q)
edits += [(seen_read, "change 2: FLOOR_SEEN read register, hclk", [pin_point(read_buffer), centre(read_mux)]),
          (mask_nand, "change 2: clear mask", open_points),
          (decode_nor, "change 2: STATUS read, not in a STATUS write", [pin_point(driver(not_status_hit)), pin_point(driver(status_written))]),
          (value_nand, "change 2: read value", [centre(sync_second), centre(decode_nor)]),
          (value_nor, "change 2: read value", [centre(mask_nand), centre(value_nand)]),
          (read_mux, "change 2: read register load", [centre(seen_read), pin_point(driver(read_strobe))])]

# LONG CONNECTIONS
# A new gate input more than 300 um from its driver is fed through pairs of spare inverters, placed at
# equal steps along the span so that no piece is longer than about 300 um. Run s6's ECO left
# u_equalizer.floor_hit 1.45 mm long into its NAND, and its Metal3 reached an antenna ratio of 232.75
# against 200; on run s8's database the same input, 479 um from its driver, still reached 225.27. A
# metal-only change can add no diode. A synchronizer's first stage keeps its direct connection, since the
# crossing check wants one register's output there.
repeat_length = 300.0
for inst, pin, net in list(joined):
    source_pin = driver(net)
    if not spare_pattern.match(inst.getName()) or pin in ("RESET_B", "CLK") or source_pin is None:
        continue
    if inst == sync_first or is_tie(net) or iterm_net(inst, pin) != net:
        continue
    start = pin_point(source_pin)
    end = centre(inst)
    span = distance(start, end)
    pieces = math.ceil(span / repeat_length)
    change = "change 1" if net in (sign_hook, polarity, frame_odd) else "change 2"
    feed = net
    for step in range(1, pieces):
        point = (start[0] + (end[0] - start[0]) * step / pieces, start[1] + (end[1] - start[1]) * step / pieces)
        first = take("inv", [point])
        second = take("inv", [centre(first)])
        inverted = output_net(first, "Y", f"{net.getName()}_{inst.getName()}_n{step}")
        connect(first, "A", feed)
        feed = output_net(second, "Y", f"{net.getName()}_{inst.getName()}_{step}")
        connect(second, "A", inverted)
        edits += [(first, f"{change}: repeater {step} of {pieces - 1} for {net.getName()}, {span:.0f} um", [point]),
                  (second, f"{change}: repeater {step} of {pieces - 1} for {net.getName()}", [centre(first)])]
    if pieces > 1:
        connect(inst, pin, feed)

for inst in protected:
    inst.setDoNotTouch(True)

# Nets that the changes load beyond the fanout limit
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and driver(net) is not None and len(loads(net)) > fanout_limit:
        print(f"a1_eco: {name} drives {len(loads(net))} loads, over the fanout limit of {fanout_limit}")

# REPORT
print(f"a1_eco: TX2 polarity {polarity.getName()} from {polarity_flop.getName()}, "
      f"{len(sign_loads)} context loads moved to {sign_hook.getName()}")
print(f"a1_eco: STATUS decode {not_status_hit.getName()} (inverted), read strobe {read_strobe.getName()}")
print(f"a1_eco: {'spare':<16} {'cell':<18} {'x um':>7} {'y um':>7} {'far pin um':>10}  role")
for inst, role, points in edits:
    x, y = centre(inst)
    far = max(distance((x, y), point) for point in points)
    print(f"a1_eco: {inst.getName():<16} {inst.getMaster().getName():<18} {x:7.1f} {y:7.1f} {far:10.1f}  {role}")
change_one = sum(1 for _, role, _ in edits if role.startswith("change 1"))
print(f"a1_eco: change 1 uses {change_one} spare, change 2 uses {len(edits) - change_one}; "
      f"{len(touched)} nets touched")
if change_one > 30 or len(edits) - change_one > 30:
    fail("a change takes more than 30 gates")

# ROUTING
# The wires of every touched net are destroyed and routed again; the rest of the routing stays.
if routed:
    for name in sorted(touched):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    tcl("global_route -end_incremental")

    # This detailed_route takes its layers from set_routing_layers only (DRT-0509); Metal1 is open to it,
    # as to the flow's own detailed route.
    reports = os.environ.get("REPORTS", os.path.dirname(output))
    tcl("set_routing_layers -signal Metal1-Metal5")
    tcl(f"detailed_route -output_drc {reports}/eco_drc.rpt -verbose 1")

    # A diode would be a new cell, so antenna violations are reported and left to sign-off.
    antennas = design.evalTclString(f"check_antennas -report_file {reports}/eco_antennas.rpt")
    print(f"a1_eco: check_antennas: {antennas} violations")
else:
    print("a1_eco: logic part only (ECO_LOGIC_ONLY=1); no routing was changed")

design.writeDb(output)
tcl(f"write_def {os.path.splitext(output)[0]}.def")
tcl(f"write_verilog {os.path.splitext(output)[0]}.v")

if routed:
    with open(f"{reports}/eco_drc.rpt") as handle:
        markers = handle.read().count("violation type")
    if markers:
        fail(f"detailed route left {markers} DRC markers (see {reports}/eco_drc.rpt)")
