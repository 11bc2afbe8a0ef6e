#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main(name, bench, top, word, description):
    pass_line = f"{word} PASS"
    fail_line = f"{word} FAIL"

    def fail(message):
        print(f"{name}: FAIL: {message}")
        sys.exit(1)

    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "own_checks" / name)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE (rtl/NAME.sv)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # SOURCES
    design = json.loads((ROOT / "design.json").read_text())
    files = list(design["files"])
    for item in args.replace:
        original, _, copy = item.partition("=")
        if original not in files or not copy:
            fail(f"--replace {item}: {original} is not a design file")
        files[files.index(original)] = str(pathlib.Path(copy).resolve())
    sources = [ROOT / file for file in files]
    bench = ROOT / "tests" / bench

    # Clock gates and SRAMs take the kit's own models; -DFUNCTIONAL selects the SRAMs' zero-delay view.
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    cells = kit / "sg13g2_stdcell" / "verilog"
    models = [sram / f"{macro}.v" for macro in design["macros"]]
    models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]

    for path in sources + models + [bench]:
        if not path.is_file():
            fail(f"missing {path}")

    # COMPILE
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    image = build / f"{name}.vvp"
    log = build / f"{name}.log"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image)]
    compile_command += [str(path) for path in models + sources + [bench]]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(f"iverilog exited with {result.returncode}")

    # SIMULATE
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout,
                                cwd=build)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran over {args.timeout} s")
    output = result.stdout + result.stderr
    log.write_text(output)
    lines = output.splitlines()
    failed = result.returncode != 0 or any(line.startswith(fail_line) for line in lines)
    if failed:
        print("\n".join(lines[-6:]))
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode} (log {log})")
    if any(line.startswith(fail_line) for line in lines):
        fail(f"the bench reported a failure (log {log})")
    passed = [line for line in lines if line.startswith(pass_line)]
    if not passed:
        fail(f"no '{pass_line}' line (log {log})")
    print(passed[-1])
