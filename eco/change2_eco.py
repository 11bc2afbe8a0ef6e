import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_common import (add_repeaters, begin, block, centre, connect, distance, driver, edits, fail,  # noqa: E402
                        fanout_limit, find_net, finish, is_buffer, is_flop, loads, output_net, pin_point, port_net,
                        take)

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


# HOOKS AND TARGETS
# Core side: floor_hit and its stage's advance, and the status clear pulse.
floor_hit = find_net("u_equalizer.floor_hit")
floor_take = find_net("u_equalizer.floor_hit_take")
clear_pulse = find_net("status_clear_pulse")
for net in (floor_hit, floor_take, clear_pulse):
    if driver(net) is None:
        fail(f"{net.getName()} has no driver")

# Register side: FLOOR_SEEN's read register drives ahb_hrdata[18], which A0 ties low.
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
wait_flop = block.findInst("u_cdc_bridge.clear_wait_reg")
if wait_flop is None or wait_flop.getMaster().getName() not in ("sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1"):
    fail("no reset-to-zero register u_cdc_bridge.clear_wait_reg")
# clear_wait resets to 1 and every flop resets to 0, so the register holds its inverse.
status_open = wait_flop.findITerm("Q").getNet()

# RESETS
def reset_root(net):
    while driver(net) is not None and is_buffer(driver(net).getInst()):
        net = driver(net).getInst().findITerm("A").getNet()
    return net


core_reset = reset_root(driver(floor_hit).getInst().findITerm("RESET_B").getNet())
hclk_reset = reset_root(wait_flop.findITerm("RESET_B").getNet())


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


begin()

# FLOOR_SEEN
# Register side first, since the core side is placed between it and the equalizer.
read_points = [pin_point(read_buffer), pin_point(driver(read_strobe)), pin_point(driver(not_status_hit))]
seen_read = take("ff", read_points, "ahb_hclk")
sync_second = take("ff", read_points + [centre(wait_flop)], "ahb_hclk")
sync_first = take("ff", [centre(sync_second), pin_point(driver(clear_pulse))], "ahb_hclk")
sticky = take("ff", [centre(sync_first), pin_point(driver(clear_pulse))], "clk")

# sticky flop: D = floor_hit & take | sticky & !clear, an event winning over the clear
# Two levels of NAND, with no input on a tie: a tied input can take one value only, so its stuck-at fault
# could never be tested through scan (scripts/spare_scoap.py).
sticky_q = output_net(sticky, "Q", "u_equalizer.floor_seen")
hit_nand = take("nand", [pin_point(driver(floor_hit)), pin_point(driver(floor_take)), centre(sticky)])
clear_inv = take("inv", [centre(sticky), pin_point(driver(clear_pulse))])
keep_nand = take("nand", [centre(sticky)])
next_nand = take("nand", [centre(sticky)])
hit_n = output_net(hit_nand, "Y", "u_equalizer.floor_event_n")
connect(hit_nand, "A", floor_hit)
connect(hit_nand, "B", floor_take)
clear_n = output_net(clear_inv, "Y", "u_equalizer.floor_seen_clear_n")
connect(clear_inv, "A", clear_pulse)
keep_n = output_net(keep_nand, "Y", "u_equalizer.floor_seen_keep_n")
connect(keep_nand, "A", sticky_q)
connect(keep_nand, "B", clear_n)
sticky_d = output_net(next_nand, "Y", "u_equalizer.floor_seen_next")
connect(next_nand, "A", hit_n)
connect(next_nand, "B", keep_n)
connect(sticky, "D", sticky_d)
connect(sticky, "RESET_B", reset_net_near(core_reset, centre(sticky)))
edits.extend([
    (sticky, "change 2: sticky FLOOR_SEEN, clk", [centre(next_nand), pin_point(driver(clear_pulse))]),
    (hit_nand, "change 2: floor_hit & floor_hit_take", [pin_point(driver(floor_hit)), pin_point(driver(floor_take))]),
    (clear_inv, "change 2: clear inverted", [centre(keep_nand), pin_point(driver(clear_pulse))]),
    (keep_nand, "change 2: sticky hold unless cleared", [centre(sticky), centre(clear_inv)]),
    (next_nand, "change 2: sticky next state", [centre(sticky), centre(hit_nand)])])

# synchronizer, hclk
first_q = output_net(sync_first, "Q", "u_cdc_bridge.u_floor_seen_sync.stage1")
connect(sync_first, "D", sticky_q)
second_q = output_net(sync_second, "Q", "u_cdc_bridge.floor_seen_sync")
connect(sync_second, "D", first_q)
for flop in (sync_first, sync_second):
    connect(flop, "RESET_B", reset_net_near(hclk_reset, centre(flop)))
edits.extend([
    (sync_first, "change 2: synchronizer stage 1, hclk", [centre(sticky)]),
    (sync_second, "change 2: synchronizer stage 2, hclk", [centre(sync_first)])])

# read data: bit 18 = load_read ? hit[STATUS] & !write_hit[STATUS] & floor_seen_sync & !clear_wait : held
open_points = [centre(wait_flop)]
mask_inv = take("inv", open_points)
decode_nor = take("nor", read_points + [pin_point(driver(status_written))])
value_nand = take("nand", [centre(sync_second), centre(decode_nor)])
value_nor = take("nor", [centre(mask_inv), centre(value_nand)])
read_mux = take("mux", [centre(seen_read), centre(value_nor), pin_point(driver(read_strobe))])
masked_n = output_net(mask_inv, "Y", "u_cdc_bridge.floor_seen_open_n")
connect(mask_inv, "A", status_open)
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
edits.extend([
    (seen_read, "change 2: FLOOR_SEEN read register, hclk", [pin_point(read_buffer), centre(read_mux)]),
    (mask_inv, "change 2: clear mask", open_points),
    (decode_nor, "change 2: STATUS read, not in a STATUS write",
     [pin_point(driver(not_status_hit)), pin_point(driver(status_written))]),
    (value_nand, "change 2: read value", [centre(sync_second), centre(decode_nor)]),
    (value_nor, "change 2: read value", [centre(mask_inv), centre(value_nand)]),
    (read_mux, "change 2: read register load", [centre(seen_read), pin_point(driver(read_strobe))])])
add_repeaters("change 2", keep_direct=(sync_first,))

print(f"change2: STATUS decode {not_status_hit.getName()} (inverted), read strobe {read_strobe.getName()}")
finish()
