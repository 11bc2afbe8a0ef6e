#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"

# Two proofs that slot_base without its reset changes no output of rtl/frame_ctrl.sv, each seen to
# fail on three real faults.
# - whole: the module against a copy, every output in every cycle, with the resets made synchronous
#   (SBY's async2sync)
# - shadow: one copy with a second slot_base and second command bases beside the real ones, loaded
#   by the same statements, with the asynchronous resets modelled exactly (multiclock). slot_base
#   feeds only the three command bases (checked in source()), so the other outputs are the same.
# Every register starts arbitrary and rst_n is low in the first step, as at power-up, so a slot
# without reset keeps its arbitrary value through that reset. After it every input is free, rst_n
# included, so a reset in mid-traffic leaves such a slot at whatever it last loaded.
RESET_LINE = "      slot_base      <= '0;\n"
LOAD_LINE = "          slot_base[s]      <= load_base;\n"
DECLARATION = "  logic [1:0][12:0]  slot_base;\n"
SCHEDULE_LABEL = "  // SCHEDULE\n"
MODULE_LINE = "module frame_ctrl\n"
BASES = ("cb_cmd_base", "tc_cmd_base", "fl_cmd_base")
USE = re.compile(r"^ *(cb|tc|fl)_cmd_base *<= slot_base\[cur\];\n$")

# A slot without reset is the register that Yosys makes when the reset is lost: the same load on
# every clk edge, rst_n or not (the sign-off's mutant 30 is slot 0's).
SLOT_KEPT = """  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      {name}[{slot}] <= '0;
    else if (slot_load[{slot}])
      {name}[{slot}] <= load_base;

"""

SLOT_NEVER_RESET = """  always_ff @(posedge clk)
    if ({condition})
      {name}[{slot}] <= {value};

"""

POWER_UP = """  // POWER-UP RESET
  logic started = 1'b0;
  always_ff @(posedge clk)
    started <= 1'b1;
  always_comb if (!started) assume (!rst_n);
"""

OUTPUTS = [
    ("rel_valid", 1), ("rel_frame", 16), ("rel_pos", 13),
    ("cb_cmd_valid", 1), ("cb_cmd_passc", 1), ("cb_cmd_base", 13), ("cb_cmd_bank", 1),
    ("cb_cmd_tx2_neg", 1),
    ("tc_cmd_valid", 1), ("tc_cmd_pass_b", 1), ("tc_cmd_base", 13), ("tc_cmd_bank", 1),
    ("tc_cmd_tx2_neg", 1),
    ("fl_cmd_valid", 1), ("fl_cmd_frame", 16), ("fl_cmd_base", 13), ("fl_cmd_bank", 1),
    ("fl_cmd_floor", 16), ("fl_cmd_csi_shift", 5),
    ("status", 18),
]

MITER = """module slot_base_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_tx2_neg,
  input  logic        cfg_one_iter,
  input  logic [15:0] cfg_floor,
  input  logic [4:0]  cfg_csi_shift,
  input  logic        locked,
  input  logic [15:0] wr_frame,
  input  logic [12:0] wr_pos,
  input  logic        hold_event,
  input  logic        sof_event,
  input  logic        cb_cmd_ready,
  input  logic        cb_done,
  input  logic        tc_cmd_ready,
  input  logic        tc_done,
  input  logic        fl_cmd_ready,
  input  logic        fl_stream_active,
  input  logic [11:0] fl_body_ptr,
  input  logic        fl_past_spill,
  input  logic        fl_stream_done,
  input  logic        eq_frame_done,
  input  logic        status_clear_pulse
);
{wires}

  frame_ctrl_gold gold (
    .*,
{gold_ports}
  );

  frame_ctrl_other other (
    .*,
{other_ports}
  );

{power_up}
  always_comb assert ({{{gold_all}}} == {{{other_all}}});
endmodule
"""

SBY = """[options]
mode prove
multiclock {multiclock}
timeout {timeout}

[engines]
abc pdr

[script]
read_slang {files} --top {top}
prep -top {top}

[files]
{file_lines}
"""


def source():
    text = (RTL / "frame_ctrl.sv").read_text()
    for line in (RESET_LINE, LOAD_LINE, DECLARATION, SCHEDULE_LABEL, MODULE_LINE):
        if text.count(line) != 1:
            sys.exit(f"prove_slot_base: {line.strip()!r} not found once in rtl/frame_ctrl.sv")
    # every other line that names slot_base must load one of the three command bases
    for line in text.splitlines(keepends=True):
        if "slot_base" in line and line not in (RESET_LINE, LOAD_LINE, DECLARATION) and not USE.match(line):
            sys.exit(f"prove_slot_base: slot_base reaches something else: {line.strip()!r}")
    return text


def slot_blocks(name, never_reset, condition, value):
    blocks = ""
    for slot in (0, 1):
        if slot in never_reset:
            blocks += SLOT_NEVER_RESET.format(name=name, slot=slot, condition=condition.format(slot=slot),
                                              value=value)
        else:
            blocks += SLOT_KEPT.format(name=name, slot=slot)
    return blocks


def whole_other(text, never_reset, condition, value):
    body = text.replace(RESET_LINE, "").replace(LOAD_LINE, "")
    body = body.replace(SCHEDULE_LABEL, slot_blocks("slot_base", never_reset, condition, value) + SCHEDULE_LABEL)
    return body.replace(MODULE_LINE, "module frame_ctrl_other\n")


def whole_miter():
    wires = "\n".join(
        f"  logic [{width - 1}:0] {side}_{name};" for side in ("gold", "other") for name, width in OUTPUTS)
    ports = {side: ",\n".join(f"    .{name}({side}_{name})" for name, _ in OUTPUTS)
             for side in ("gold", "other")}
    return MITER.format(wires=wires, gold_ports=ports["gold"], other_ports=ports["other"], power_up=POWER_UP,
                        gold_all=", ".join(f"gold_{name}" for name, _ in OUTPUTS),
                        other_all=", ".join(f"other_{name}" for name, _ in OUTPUTS))


def shadow(text, never_reset, condition, value):
    def copy(line):
        line = line.replace("slot_base", "shadow_slot_base")
        for base in BASES:
            line = re.sub(rf"\b{base}\b", f"shadow_{base}", line)
        return line

    lines = []
    for line in text.splitlines(keepends=True):
        if line == SCHEDULE_LABEL:
            lines.append(slot_blocks("shadow_slot_base", never_reset, condition, value))
        lines.append(line)
        if line == DECLARATION:
            lines.append("  logic [1:0][12:0]  shadow_slot_base;\n")
            lines.append("".join(f"  logic [12:0]       shadow_{base};\n" for base in BASES))
        elif line in (RESET_LINE, LOAD_LINE) or "output" in line:
            continue
        elif "slot_base" in line or any(re.search(rf"\b{base}\b", line) for base in BASES):
            lines.append(copy(line))
    body = "".join(lines)
    check = (POWER_UP + "\n  always_comb assert ({" + ", ".join(BASES) + "} == {"
             + ", ".join(f"shadow_{base}" for base in BASES) + "});\n\nendmodule")
    return body.replace("endmodule", check).replace(MODULE_LINE, "module frame_ctrl_shadow\n")


def run(folder, files, top, multiclock, timeout):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copy(RTL / "harwich_sfn_pkg.sv", folder / "harwich_sfn_pkg.sv")
    names = ["harwich_sfn_pkg.sv"]
    for name, text in files.items():
        (folder / name).write_text(text)
        names.append(name)
    (folder / "proof.sby").write_text(SBY.format(multiclock=multiclock, timeout=timeout, top=top,
                                                 files=" ".join(names), file_lines="\n".join(names)))
    start = time.monotonic()
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True)
    seconds = time.monotonic() - start
    verdict = re.search(r"DONE \((\w+)", result.stdout)
    verdict = verdict.group(1) if verdict else "ERROR"
    step = re.search(r"failed assertion .* step (\d+)", result.stdout)
    where = f" at step {step.group(1)}" if step else ""
    print(f"{folder.parent.name} {folder.name}: {verdict}{where} in {seconds:.0f} s")
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "proofs" / "slot_base")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    args = parser.parse_args()
    text = source()
    load = ("slot_load[{slot}]", "load_base")

    # the mutants, which must pass: slot 0 (the sign-off's), slot 1, both
    mutants = {"slot_0": {0}, "slot_1": {1}, "both": {0, 1}}
    # real faults on the slots without reset, which the same proofs must refute
    faults = {
        # the first frame's own load dropped, so its correlation reads the power-up value
        "first_load_dropped": ("slot_load[{slot}] && !first_frame", "load_base"),
        # pass C's loads dropped, so the second frame reads the power-up value
        "passc_load_dropped": ("slot_load[{slot}] && step != FINISH", "load_base"),
        # pass C loads the next frame's slot with this frame's base
        "wrong_base": ("slot_load[{slot}]", "(step == FINISH) ? frame_base : load_base"),
    }

    failures = []
    for kind, top, multiclock in (("shadow", "frame_ctrl_shadow", "on"), ("whole", "slot_base_miter", "off")):
        cases = [(name, slots, load, "PASS") for name, slots in mutants.items()]
        if kind == "whole":
            cases = [("slot_0", {0}, load, "PASS")]
        cases += [(name, {0, 1}, change, "FAIL") for name, change in faults.items()]
        for name, slots, (condition, value), expected in cases:
            if kind == "shadow":
                files = {"frame_ctrl_shadow.sv": shadow(text, slots, condition, value)}
            else:
                files = {"frame_ctrl_gold.sv": text.replace(MODULE_LINE, "module frame_ctrl_gold\n"),
                         "frame_ctrl_other.sv": whole_other(text, slots, condition, value),
                         "miter.sv": whole_miter()}
            verdict = run(args.out / kind / name, files, top, multiclock, args.timeout)
            if verdict != expected:
                failures.append(f"{kind} {name}: {verdict}, {expected} expected")

    if failures:
        print("prove_slot_base: FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("prove_slot_base: PASS: slot_base without reset changes no output; every fault refuted")


if __name__ == "__main__":
    main()
