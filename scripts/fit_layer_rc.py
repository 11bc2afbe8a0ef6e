"""Per-layer wire resistance and capacitance by least squares over a routed database and sign-off's extraction.

Run inside OpenROAD's Python, with sign-off's parasitics folder of the same database:
  INPUT=final.odb SPEF_DIR=.../parasitics RUN=s10 OUTPUT=flow/layer_rc.tcl \
    openroad -python -no_init -no_splash -exit scripts/fit_layer_rc.py
The fit reads the typical extraction (C_UNIT 1 PF); the slow and fast extractions' C_UNIT scale the
capacitance of their corners. Via capacitance is left out (it only soaks up pin shapes).
"""
import os
import re
import sys

import numpy as np
import odb
import openroad

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FITTED = ["Metal2", "Metal3", "Metal4", "Metal5"]
CORNERS = {"slow": "slow_1p08V_125C.spef", "fast": "fast_1p32V_m40C.spef"}
TYPICAL = "typ_1p20V_25C.spef"
VIAS = ["Via1", "Via2", "Via3", "Via4"]
MIN_LENGTH_UM = 20.0


def wire_lengths(block):
    """Routed length in um per layer and cut count per via layer, by net name."""
    dbu = block.getDbUnitsPerMicron()
    result = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict.fromkeys(LAYERS + VIAS, 0.0)
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer().getName()
                last = None
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
                if last is not None and layer in lengths:
                    lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
                last = point
            elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                cut = LAYERS.index(bottom) if bottom in LAYERS else -1
                if 0 <= cut < len(VIAS):
                    lengths[VIAS[cut]] += 1
                layer = top if layer == bottom else bottom
        result[net.getName()] = lengths
    return result


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) by net name."""
    names = {}
    totals = {}
    with open(path) as spef:
        units = {}
        section = None
        net = None
        for line in spef:
            unit = re.match(r"\*(C_UNIT|R_UNIT) ([\d.]+)", line)
            if unit:
                units[unit.group(1)] = float(unit.group(2))
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key).replace("\\", "")
                totals[net] = [float(cap), 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                continue
            if section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    totals[net][1] += float(fields[3])
    if units.get("C_UNIT") != 1.0 or units.get("R_UNIT") != 1.0:
        raise SystemExit(f"fit_layer_rc: {path} is not a typical extraction (units {units})")
    return totals


def capacitance_unit(path):
    with open(path) as spef:
        for line in spef:
            unit = re.match(r"\*C_UNIT ([\d.]+) PF", line)
            if unit:
                return float(unit.group(1))
            if line.startswith("*NAME_MAP"):
                break
    raise SystemExit(f"fit_layer_rc: no C_UNIT in {path}")


def main():
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(os.environ["INPUT"])
    block = design.getBlock()
    folder = os.environ["SPEF_DIR"]
    lengths = wire_lengths(block)
    totals = read_spef(os.path.join(folder, TYPICAL))
    scales = {corner: capacitance_unit(os.path.join(folder, name)) for corner, name in CORNERS.items()}
    rows = []
    caps = []
    ress = []
    for name, value in lengths.items():
        key = name.replace("\\", "")
        if key not in totals:
            continue
        if sum(value[layer] for layer in LAYERS) < MIN_LENGTH_UM:
            continue
        rows.append([value[k] for k in LAYERS + VIAS])
        caps.append(totals[key][0])
        ress.append(totals[key][1])
    if len(rows) < 1000:
        raise SystemExit(f"fit_layer_rc: only {len(rows)} nets matched between the database and the SPEF")
    a = np.array(rows)
    caps = np.array(caps)
    ress = np.array(ress)
    layer_columns = a[:, :len(LAYERS)]
    cap_fit = np.linalg.lstsq(layer_columns, caps, rcond=None)[0]
    res_fit = np.linalg.lstsq(a, ress, rcond=None)[0]
    fitted = [LAYERS.index(layer) for layer in FITTED]
    if any(cap_fit[i] <= 0 or res_fit[i] <= 0 for i in fitted) or any(value <= 0 for value in res_fit[len(LAYERS):]):
        raise SystemExit(f"fit_layer_rc: a fitted value is not positive: C {cap_fit} R {res_fit}")
    cap_error = np.sqrt(np.mean((layer_columns @ cap_fit - caps) ** 2)) * 1e3
    cap_ratio = (layer_columns @ cap_fit).sum() / caps.sum()
    res_ratio = (a @ res_fit).sum() / ress.sum()
    usage = a.sum(axis=0)
    lines = [f"nets fitted: {len(rows)} (routed length over {MIN_LENGTH_UM:.0f} um)",
             f"capacitance: model/extracted {cap_ratio:.4f}, rms error {cap_error:.2f} fF",
             f"resistance: model/extracted {res_ratio:.4f}"]
    for index, layer in enumerate(LAYERS + VIAS):
        cap = f"C {cap_fit[index] * 1e3:.4f} fF/um" if index < len(LAYERS) else ""
        unit = "ohm/um" if index < len(LAYERS) else "ohm/cut"
        lines.append(f"{layer:7s} {usage[index]:10.0f} {'um' if index < len(LAYERS) else 'cuts'}  R {res_fit[index]:.4f} {unit}  {cap}")
    print("\n".join(lines))
    run = os.environ.get("RUN", "")
    tcl = ["# Generated by scripts/fit_layer_rc.py; not edited by hand.",
           f"# Fit of sign-off's extraction of run {run} against routed length per layer and cuts per via layer.",
           *[f"# {line}" for line in lines],
           f"# Capacitance scaled by the extraction's C_UNIT at each corner: "
           + ", ".join(f"{corner} {scale:g}" for corner, scale in scales.items()) + ".",
           "# Signal wires in placement estimates: the fitted layers' values weighted by their use, cuts included.",
           "# Units: kohm and pF per um, kohm per cut.",
           "proc fitted_layer_rc {} {"]
    for corner, scale in scales.items():
        for layer in FITTED:
            i = LAYERS.index(layer)
            tcl.append(f"  set_layer_rc -corner {corner} -layer {layer} -resistance {res_fit[i] / 1e3:.6e} "
                       f"-capacitance {cap_fit[i] * scale:.6e}")
        for index, via in enumerate(VIAS):
            tcl.append(f"  set_layer_rc -corner {corner} -via {via} -resistance {res_fit[len(LAYERS) + index] / 1e3:.6e}")
        routed = sum(usage[LAYERS.index(layer)] for layer in FITTED)
        wire_cap = sum(cap_fit[LAYERS.index(layer)] * usage[LAYERS.index(layer)] for layer in FITTED) / routed
        wire_res = (sum(res_fit[LAYERS.index(layer)] * usage[LAYERS.index(layer)] for layer in FITTED)
                    + sum(res_fit[len(LAYERS) + i] * usage[len(LAYERS) + i] for i in range(len(VIAS)))) / routed
        tcl.append(f"  set_wire_rc -signal -corner {corner} -resistance {wire_res / 1e3:.6e} -capacitance {wire_cap * scale:.6e}")
    tcl.append("}")
    with open(os.environ["OUTPUT"], "w") as output:
        output.write("\n".join(tcl) + "\n")


if __name__ == "__main__":
    main()
