import argparse
import concurrent.futures
import os
import subprocess
import sys

flow_dir = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser(description="Times a routed database in every reading: corner, mode, cell "
                                 "Liberty revision and SDC, each in an openroad session of its own.")
parser.add_argument("database")
parser.add_argument("--out", required=True, help="folder for the extractions, SDC, session outputs and table")
parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
parser.add_argument("--list-max", type=float, default=1.0, help="setup slack below which endpoints are listed")
parser.add_argument("--list-min", type=float, default=0.1, help="hold slack below which endpoints are listed")
parser.add_argument("--pins", help="file of pins whose setup slack is wanted")
parser.add_argument("--check", action="store_true", help="fail on a negative slack in any reading")
args = parser.parse_args()
label = os.path.basename(os.path.normpath(args.out))


def fail(message):
    print(f"readings: {message}", file=sys.stderr)
    sys.exit(1)


def openroad(script, settings, log, threads):
    environment = dict(os.environ, THREADS=str(threads), **settings)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
                                env=environment, stdin=subprocess.DEVNULL, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{os.path.basename(script)} failed, see {log}")


os.makedirs(args.out, exist_ok=True)
database = os.path.abspath(args.database)
if not os.path.exists(database):
    fail(f"no database {database}")

# EXTRACTION AND DELIVERED SDC
# The extraction is the hand-off's, scaled per corner as sign-off scales it. The SDC of each mode is
# written as views.tcl delivers it, from the slow corner's extraction.
for corner in args.corners:
    openroad(f"{flow_dir}/views.tcl", {"VIEW": "spef", "CORNER": corner, "INPUT": database,
                                       "OUTPUT": f"{args.out}/{corner}.spef"},
             f"{args.out}/{corner}_spef.log", args.threads)
delivered = "slow" in args.corners and "fast" in args.corners
if delivered:
    for mode in ("func", "shift"):
        openroad(f"{flow_dir}/views.tcl", {"VIEW": "sdc", "MODE": mode, "SPEF": f"{args.out}/slow.spef",
                                           "INPUT": database, "OUTPUT": f"{args.out}/{mode}.sdc"},
                 f"{args.out}/{mode}_sdc.log", args.threads)

# READINGS
# At the slow corner the delivered SDC chooses the same registers as the constraints do.
readings = []
for corner in args.corners:
    for mode in ("func", "shift"):
        for liberty in ("kit", "flow"):
            readings.append((corner, mode, liberty, "constraints"))
            if delivered and corner == "fast":
                readings.append((corner, mode, liberty, "delivered"))


def session(reading):
    corner, mode, liberty, sdc = reading
    name = "_".join(reading)
    settings = {"CORNER": corner, "MODE": mode, "LIBERTY": liberty, "INPUT": database,
                "SPEF": f"{args.out}/{corner}.spef", "SDC": f"{args.out}/{mode}.sdc" if sdc == "delivered" else "",
                "LIST_MAX": str(args.list_max), "LIST_MIN": str(args.list_min),
                "PINS": os.path.abspath(args.pins) if args.pins and corner == "slow" else "",
                "OUTPUT": f"{args.out}/{name}.txt"}
    openroad(f"{flow_dir}/reading.tcl", settings, f"{args.out}/{name}.log", 1)
    figures = {"ends": {"max": {}, "min": {}}, "pins": {}}
    with open(f"{args.out}/{name}.txt") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] in ("worst", "tns") and words[1] in ("max", "min"):
                figures[f"{words[0]} {words[1]}"] = float(words[2])
            elif len(words) == 4 and words[0] == "end" and words[1] in ("max", "min"):
                figures["ends"][words[1]][words[2]] = float(words[3])
            elif len(words) == 3 and words[0] == "pin":
                figures["pins"][words[1]] = float(words[2])
            else:
                fail(f"unparsed line in {name}.txt: {line.rstrip()}")
    for key in ("worst max", "worst min", "tns max", "tns min"):
        if key not in figures:
            fail(f"no {key} in {name}.txt")
    return figures


with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
    results = dict(zip(readings, pool.map(session, readings)))

# TABLE
lines = [f"{'corner':<6} {'mode':<6} {'liberty':<8} {'sdc':<12} {'setup':>8} {'setup tns':>10} "
         f"{'hold':>8} {'hold tns':>9}"]
for reading, figures in results.items():
    lines.append(f"{reading[0]:<6} {reading[1]:<6} {reading[2]:<8} {reading[3]:<12} {figures['worst max']:8.3f} "
                 f"{figures['tns max']:10.3f} {figures['worst min']:8.3f} {figures['tns min']:9.3f}")
worst = {side: min(results.items(), key=lambda item: item[1][f"worst {side}"]) for side in ("max", "min")}
for side, text in (("max", "setup"), ("min", "hold")):
    reading, figures = worst[side]
    lines.append(f"worst {text} {figures[f'worst {side}']:.3f} ns ({', '.join(reading)})")

# ENDPOINTS AND PINS
# Each endpoint and pin keeps its worst slack over the readings.
for side, name in (("max", "setup"), ("min", "hold")):
    merged = {}
    for figures in results.values():
        for pin, slack in figures["ends"][side].items():
            merged[pin] = min(slack, merged.get(pin, slack))
    with open(f"{args.out}/{name}.txt", "w") as handle:
        for pin, slack in sorted(merged.items(), key=lambda item: item[1]):
            handle.write(f"{pin} {slack:.4f}\n")
if args.pins:
    merged = {}
    for figures in results.values():
        for pin, slack in figures["pins"].items():
            merged[pin] = min(slack, merged.get(pin, slack))
    with open(f"{args.out}/pins.txt", "w") as handle:
        for pin, slack in merged.items():
            handle.write(f"{pin} {slack:.4f}\n")

with open(f"{args.out}/readings.rpt", "w") as handle:
    handle.write(f"{database}\n" + "\n".join(lines) + "\n")
for line in lines:
    print(f"readings {label}: {line}")
if args.check:
    misses = [f"{', '.join(reading)}: {text} {figures[f'worst {side}']:.3f}" for reading, figures in results.items()
              for side, text in (("max", "setup"), ("min", "hold")) if figures[f"worst {side}"] < 0]
    if misses:
        fail(f"{len(misses)} readings below 0 ns: " + "; ".join(misses))
