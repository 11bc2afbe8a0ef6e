import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scoap"
SCRIPT = ROOT / "scripts" / "spare_scoap.py"
sys.path.insert(0, str(ROOT / "scripts"))

import spare_scoap  # noqa: E402


def run(case, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(CASES / f"{case}.v"), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_spares_pass():
    code, output = run("good", "--used", "--all-flops", "--allow-tied")
    assert code == 0, output
    assert "good: 3 spare cells judged" in output
    assert "spare_001_ff/RESET_B (tied 1, CO 3 if free)" in output


def test_free_flop_ties_fail_the_literal_rule():
    code, output = run("good", "--all-flops")
    assert code == 1
    assert "spare_001_ff/D (CC1 infinite, tied 0)" in output
    assert "spare_001_ff/RESET_B (CC0, CO infinite, tied 1)" in output


def test_unloaded_gate_fails():
    code, output = run("unloaded", "--used", "--all-flops", "--allow-tied")
    assert code == 1
    assert "spare_002_xor/X (CO infinite)" in output


def test_tied_input_of_used_gate_fails():
    code, output = run("tied", "--used", "--all-flops", "--allow-tied")
    assert code == 1
    assert "spare_000_nand/B (CC0 infinite, tied 1)" in output


def test_listed_instance_must_exist(tmp_path):
    listing = tmp_path / "spares.txt"
    listing.write_text("spare_000_nand\nspare_009_mux\n")
    code, output = run("good", "--list", str(listing))
    assert code == 1
    assert "no instance spare_009_mux" in output


def test_nothing_selected_fails():
    code, output = run("good", "--used", "--spares", "nothing_\\d+")
    assert code == 1
    assert "no spare cell selected" in output


def test_reference_figures():
    # AND3, XOR and the D flip-flop of "Testability Measures" (SCOAP measures, D flip-flop), from inputs
    # at 1 and outputs at 0
    cells, problems = spare_scoap.read_cells(spare_scoap.LIBERTY)
    design = spare_scoap.Design(CASES / "reference.v", cells, problems, spare_scoap.BLACK_BOX, {})
    scoap = spare_scoap.Scoap(design)
    scoap.run()
    figures = {}
    for k, (name, *_) in enumerate(design.instances):
        for pin, _, zero, one, observe in scoap.pins(k):
            figures[f"{name}/{pin}"] = (zero, one, observe)
    assert figures["gate_and/X"] == (2, 4, 0)
    assert figures["gate_and/A"] == (1, 1, 3)
    assert figures["gate_xor/X"] == (3, 3, 0)
    assert figures["gate_xor/A"] == (1, 1, 2)
    # CC1(Q) = CC1(D) + CC1(C) + CC0(C) + CC0(RESET); CC0(Q) = min(CC1(RESET) + CC0(C), ...)
    assert figures["flop/Q"] == (2, 4, 0)
    # CO(D) = CO(Q) + CC1(C) + CC0(C) + CC0(RESET); CO(RESET) = CO(Q) + CC1(Q) + CC0(C) + CC1(RESET)
    assert figures["flop/D"][2] == 3
    assert figures["flop/RESET_B"][2] == 6
    # CO(C) = min(CO(Q) + CC0(RESET) + CC1(C) + CC0(C) + CC0(D) + CC1(Q), CO(Q) + CC1(RESET) + CC1(C) + CC0(C) + CC1(D))
    assert figures["flop/CLK"][2] == 4
