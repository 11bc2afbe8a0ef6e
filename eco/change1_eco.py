import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_common import (add_repeaters, begin, centre, connect, driver, edits, fail, find_net, finish,  # noqa: E402
                        is_buffer, is_flop, loads, pin_point, take, touched)

# HOOKS AND TARGETS
# The hook tx2_sign_load is a buffer of the configured polarity with no loads; the slot and pass C loads
# read the polarity register's net directly.
sign_hook = find_net("u_frame_ctrl.tx2_sign_load")
frame_odd = find_net("u_frame_ctrl.load_frame_odd")
if driver(frame_odd) is None:
    fail(f"{frame_odd.getName()} has no driver")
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

begin()

# TX2 SIGN ON ALTERNATE FRAMES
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
add_repeaters("change 1")

print(f"change1: TX2 polarity {polarity.getName()} from {polarity_flop.getName()}, "
      f"{len(sign_loads)} context loads moved to {sign_hook.getName()}")
finish()
