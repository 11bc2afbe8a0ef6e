#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"

# The canceller's term registers and both MAC lanes, cut from rtl/tail_canceller.sv between these labels.
# term_first reaches the outputs only through the lanes' acc_load, so equal sums and sum_ready here
# mean equal outputs of the whole unit.
FIRST_LABEL = "  // MAC LANES"
LAST_LABEL = "  // RESULT REGISTER"

HEADER = """module {name} (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_en,
  input  logic        ir_rvalid,
  input  logic [9:0]  tap_flags,
  input  logic [31:0] ir_rdata_tx1,
  input  logic [31:0] ir_rdata_tx2,
  output logic        sum_ready_out,
  output logic [51:0] sums
);
  logic gclk;
  clock_gate u_clock_gate (.clk(clk), .en(gate_en), .scan_en(1'b0), .gclk(gclk));
"""

FOOTER = """  assign sum_ready_out = sum_ready;
  assign sums = {sum_odd_i, sum_odd_q, sum_even_i, sum_even_q};
endmodule
"""

RESET_LINE = "      term_first <= 1'b0;\n"
LOAD_LINE = "      term_first <= tap_flags[9];\n"

MITER = """module terms_miter (
  input  logic        clk, rst_n, gate_en, ir_rvalid,
  input  logic [9:0]  tap_flags,
  input  logic [31:0] ir_rdata_tx1, ir_rdata_tx2
);
  logic        gold_ready;
  logic        other_ready;
  logic [51:0] gold_sums;
  logic [51:0] other_sums;
  terms_gold gold (.clk, .rst_n, .gate_en, .ir_rvalid, .tap_flags, .ir_rdata_tx1, .ir_rdata_tx2,
                   .sum_ready_out(gold_ready), .sums(gold_sums));
  {other} other (.clk, .rst_n, .gate_en, .ir_rvalid, .tap_flags, .ir_rdata_tx1, .ir_rdata_tx2,
                 .sum_ready_out(other_ready), .sums(other_sums));
  always_comb assert ({{gold_ready, gold_sums}} == {{other_ready, other_sums}});
endmodule
"""

# The kit's clock gate cell, latch and AND, for the solver.
CLOCK_GATE_CELL = """module sg13g2_slgcp_1(output GCLK, input CLK, input GATE, input SCE);
  reg enable;
  always @(*) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

SBY = """[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang harwich_sfn_pkg.sv mac_lane.sv clock_gate.sv cell.v terms_gold.sv {other}.sv miter.sv --top terms_miter
prep -top terms_miter
memory_map
opt_clean
setundef -zero -init

[files]
harwich_sfn_pkg.sv
mac_lane.sv
clock_gate.sv
cell.v
terms_gold.sv
{other}.sv
miter.sv
"""


def lanes_section():
    text = (RTL / "tail_canceller.sv").read_text()
    section = text[text.index(FIRST_LABEL):text.index(LAST_LABEL)]
    if section.count(RESET_LINE) != 1 or section.count(LOAD_LINE) != 1:
        sys.exit("prove_term_first: term_first's reset or load line not found in rtl/tail_canceller.sv")
    return section


def variant(section, name, load):
    # Both variants keep term_first out of the reset branch, loaded on every gated edge with `load`.
    body = section.replace(RESET_LINE, "").replace(LOAD_LINE, "")
    body += f"  always_ff @(posedge gclk)\n    term_first <= {load};\n\n"
    return HEADER.format(name=name) + body + FOOTER


def run(folder, other, text):
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("harwich_sfn_pkg.sv", "mac_lane.sv", "clock_gate.sv"):
        shutil.copy(RTL / name, folder / name)
    section = lanes_section()
    (folder / "terms_gold.sv").write_text(HEADER.format(name="terms_gold") + section + FOOTER)
    (folder / f"{other}.sv").write_text(text)
    (folder / "cell.v").write_text(CLOCK_GATE_CELL)
    (folder / "miter.sv").write_text(MITER.format(other=other))
    (folder / "proof.sby").write_text(SBY.format(other=other))
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if "summary" in line or "DONE" in line]
    print("\n".join(lines))
    verdict = re.search(r"DONE \((\w+)", result.stdout)
    return verdict.group(1) if verdict else "ERROR"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "proofs" / "term_first")
    args = parser.parse_args()
    section = lanes_section()

    # the mutant: term_first never reset
    mutant = run(args.out / "never_reset", "terms_mutant", variant(section, "terms_mutant", "tap_flags[9]"))
    # a real fault, which the same proof must refute: term_first stuck at 1
    fault = run(args.out / "stuck_at_1", "terms_fault", variant(section, "terms_fault", "1'b1"))

    print(f"term_first never reset: {mutant}; term_first stuck at 1: {fault}")
    if mutant != "PASS" or fault != "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
