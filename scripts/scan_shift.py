#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
CHAINS = 8
PASS_LINE = "SCAN SHIFT PASS"
FAIL_LINE = "SCAN SHIFT FAIL"

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\d+")


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


# NETLIST
# One statement per cell: type, instance name and named pin connections. Escaped names end at white space.
NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\.(\w+)\s*\(\s*(\{{[^{{}}]*\}}|{NAME}|[^()\s]*)\s*\)")
PIN_START = re.compile(r"\.\w+\s*\(")
ASSIGN = re.compile(rf"^\s*assign\s+({NAME})\s*=\s*({NAME})\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in KEYWORDS - {"assign"}:
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[match.group(1)] = match.group(2)
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = PIN.findall(body)
        if len(pins) != len(PIN_START.findall(body)):
            fail(f"{path}: unparsed pins of {name}")
        instances[name] = (cell, {pin: net for pin, net in pins if net})
    return instances, aliases


def trace_chains(instances, aliases):
    def canonical(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads[canonical(net)].append((name, pin))

    # Everything that a net reaches through buffers and inverters: scan flops by SCD, and port nets.
    def reach(net, inverted, visited):
        net = canonical(net)
        if net in visited:
            return []
        visited.add(net)
        found = [("port", net, inverted)]
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if pin == "SCD" and SCAN_FLOP.fullmatch(cell):
                found.append(("flop", name, inverted))
            elif pin == "A" and BUFFER.fullmatch(cell) and "X" in pins:
                found += reach(pins["X"], inverted, visited)
            elif pin == "A" and cell.startswith("sg13g2_and2") and name.startswith(("scan_in_gate_", "scan_out_gate_")) and "X" in pins:
                # output gate, open while scan_mode is 1
                found += reach(pins["X"], inverted, visited)
            elif pin == "A" and INVERTER.fullmatch(cell) and "Y" in pins:
                found += reach(pins["Y"], not inverted, visited)
        return found

    scan_out = {canonical(f"scan_out[{index}]"): index for index in range(CHAINS)}
    chains = []
    for index in range(CHAINS):
        flops = []
        inverted = False
        net = f"scan_in[{index}]"
        on_chain = set()
        while True:
            found = reach(net, inverted, set())
            nexts = [item for item in found if item[0] == "flop"]
            ends = [item for item in found if item[0] == "port" and item[1] in scan_out]
            where = flops[-1] if flops else f"scan_in[{index}]"
            if len(nexts) + len(ends) > 1:
                fail(f"chain {index} forks after {where}: " + ", ".join(item[1] for item in nexts + ends))
            if ends:
                if scan_out[ends[0][1]] != index:
                    fail(f"chain {index} ends on scan_out[{scan_out[ends[0][1]]}]")
                inverted = ends[0][2]
                break
            if not nexts:
                fail(f"chain {index} is cut after {where} ({len(flops)} flops): no scan flop or scan_out beyond it")
            _, flop, inverted = nexts[0]
            if flop in on_chain:
                fail(f"chain {index} loops at {flop}")
            on_chain.add(flop)
            flops.append(flop)
            net = instances[flop][1].get("Q")
            if net is None:
                fail(f"chain {index}: {flop} has no Q net")
        chains.append((flops, inverted))
    return chains


def rename_nets(text, nets):
    def rename(match):
        net = match.group(2)
        if net not in nets:
            return match.group(0)
        return match.group(1) + net + ("_net " if net.startswith("\\") else "_net") + match.group(3)

    text = re.sub(rf"(\(\s*)({NAME})(\s*\))", rename, text)
    return re.sub(rf"(^\s*wire\s+)({NAME})(\s*;)", rename, text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", type=pathlib.Path, help="stitched database; its netlist is written by openroad")
    source.add_argument("--netlist", type=pathlib.Path, help="a netlist written from a stitched database")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "own_checks" / "scan_shift")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    for tool in ["iverilog", "vvp"] + (["openroad"] if args.db else []):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # NETLIST FROM THE DATABASE
    if args.db:
        database = args.db.resolve()
        if not database.is_file():
            fail(f"no database {args.db}")
        netlist = build / "harwich_sfn.v"
        netlist.unlink(missing_ok=True)
        script = build / "write_netlist.tcl"
        script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                                capture_output=True, text=True, stdin=subprocess.DEVNULL)
        (build / "write_netlist.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not netlist.is_file():
            print(result.stdout + result.stderr)
            fail(f"openroad wrote no netlist from {args.db}")
        print(f"scan_shift: netlist {netlist} from {database}")
    else:
        netlist = args.netlist.resolve()
        if not netlist.is_file():
            fail(f"no netlist {args.netlist}")
        print(f"scan_shift: netlist {netlist}")

    # CHAINS
    instances, aliases = read_netlist(netlist)
    chains = trace_chains(instances, aliases)
    for index, (flops, inverted) in enumerate(chains):
        print(f"scan_shift: chain {index} {len(flops)} flops{', inverting' if inverted else ''}, "
              f"first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}")
    chained = {flop for flops, _ in chains for flop in flops}
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.fullmatch(cell)}
    if not scan_flops:
        fail("no scan flops in the netlist")
    unchained = sorted(scan_flops - chained)
    if unchained:
        fail(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain, for example {unchained[0]}")
    print(f"scan_shift: {len(chained)} scan flops, all on the {CHAINS} chains")

    # SIMULATION NETLIST
    # The kit's flop models switch Q in the same time step as the clock, so a flop behind a clock gate or a
    # tree would take its neighbour's new bit. Each scan flop is wrapped by the bench's model of the same cell
    # with a small clock-to-Q delay.
    wrapped = set(re.findall(r"^\s*module\s+(\w+)_qdelay\b", BENCH.read_text(), re.M))
    used = {instances[name][0] for name in scan_flops}
    if used - wrapped:
        fail(f"the bench has no delayed model of {', '.join(sorted(used - wrapped))}")
    simulated = build / "harwich_sfn_sim.v"
    pattern = re.compile(r"^(\s*)(" + "|".join(sorted(used)) + r")(\s)", re.M)
    text = pattern.sub(r"\1\2_qdelay\3", netlist.read_text())

    # A net that shares its name with an instance is illegal Verilog, and Icarus stops on it. Such nets are
    # renamed in the simulation copy only.
    wires = set(re.findall(rf"^\s*wire\s+({NAME})\s*;", text, re.M))
    clashes = wires & set(instances)
    if clashes:
        text = rename_nets(text, clashes)
        print(f"scan_shift: note: {len(clashes)} nets share a name with an instance "
              f"(for example {sorted(clashes)[0]}); renamed in the simulation copy")
    simulated.write_text(text)

    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    cells = kit / "sg13g2_stdcell" / "verilog"
    macros = sorted({cell for cell, _ in instances.values() if cell.startswith("RM_IHPSG13_")})
    models = [sram / f"{name}.v" for name in macros]
    models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    for path in models + [BENCH]:
        if not path.is_file():
            fail(f"missing {path}")

    image = build / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image)]
    command += [str(path) for path in models + [simulated, BENCH]]
    result = subprocess.run(command, capture_output=True, text=True)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail(f"iverilog exited with {result.returncode}")

    # SHIFT
    plusargs = [f"+length{index}={len(flops)}" for index, (flops, _) in enumerate(chains)]
    plusargs += [f"+invert{index}={int(inverted)}" for index, (_, inverted) in enumerate(chains)]
    log = build / "scan_shift.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True,
                                timeout=args.timeout, cwd=build)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran over {args.timeout} s")
    output = result.stdout + result.stderr
    log.write_text(output)
    lines = output.splitlines()
    for line in lines:
        if line.startswith(("SCAN CHAIN", FAIL_LINE, PASS_LINE)):
            print(line)
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode} (log {log})")
    if any(line.startswith(FAIL_LINE) for line in lines):
        fail(f"the bench reported a failure (log {log})")
    reported = [line for line in lines if line.startswith("SCAN CHAIN") and line.endswith(" ok")]
    if len(reported) != CHAINS or not any(line.startswith(PASS_LINE) for line in lines):
        fail(f"{len(reported)} of {CHAINS} chains reported ok, and a '{PASS_LINE}' line is needed (log {log})")


if __name__ == "__main__":
    main()
