#!/usr/bin/env python3
"""Print the cells of each unit from the hierarchical statistics of synthesis (yosys stat -json)."""

import argparse
import json
import sys


def kind(cell):
    if cell.startswith("RM_"):
        return "macros"
    if cell.startswith(("sg13g2_dfrbpq", "sg13g2_dfrbp", "sg13g2_sdf")):
        return "flops"
    if cell.startswith("sg13g2_buf_"):
        return "buffers"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "ties"
    return "gates"


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    module = modules[name]
    count = {"macros": 0, "flops": 0, "buffers": 0, "ties": 0, "gates": 0}
    for cell, number in module.get("num_cells_by_type", {}).items():
        child = "\\" + cell
        if child in modules:
            below = totals(modules, child, memo)
            for key in count:
                count[key] += number * below[key]
        else:
            count[kind(cell)] += number
    count["area"] = module["area"]
    memo[name] = count
    return count


def children(modules, name):
    found = []
    for cell, number in modules[name].get("num_cells_by_type", {}).items():
        if "\\" + cell in modules:
            found.extend(["\\" + cell] * number)
    return found


def label(name):
    # uniquified modules are named TYPE$PATH
    module_type, _, path = name.lstrip("\\").partition("$")
    return module_type, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="stat -json output of the hierarchical synthesis")
    parser.add_argument("--top", default="harwich_sfn")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy to list")
    args = parser.parse_args()

    with open(args.stat) as handle:
        modules = json.load(handle)["modules"]
    top = "\\" + args.top
    if top not in modules:
        sys.exit(f"count_cells: no module {args.top} in {args.stat}")

    memo = {}
    rows = []

    def visit(name, depth):
        for child in sorted(children(modules, name)):
            rows.append((depth, name, child, totals(modules, child, memo)))
            if depth < args.depth:
                visit(child, depth + 1)

    visit(top, 1)

    # top-level glue: what the top holds outside its units
    whole = totals(modules, top, memo)
    glue = dict(whole)
    for depth, parent, name, count in rows:
        if depth == 1:
            for key in glue:
                glue[key] -= count[key]

    header = f"{'unit':<44} {'cells':>7} {'logic':>7} {'flops':>6} {'buffers':>7} {'ties':>5} {'macros':>6} {'area um2':>10}"
    print(header)
    print("-" * len(header))

    def line(text, count):
        cells = count["flops"] + count["buffers"] + count["ties"] + count["gates"]
        logic = count["flops"] + count["gates"]
        print(f"{text:<44} {cells:>7} {logic:>7} {count['flops']:>6} {count['buffers']:>7} "
              f"{count['ties']:>5} {count['macros']:>6} {count['area']:>10.0f}")

    for depth, parent, name, count in rows:
        module_type, path = label(name)
        parent_path = label(parent)[1]
        instance = path[len(parent_path) + 1:] if parent_path else path.split(".", 1)[-1]
        line("  " * (depth - 1) + f"{instance} ({module_type})", count)
    line("(top level)", glue)
    print("-" * len(header))
    line("total", whole)
    print("cells: standard cells without macros; logic: cells less buffers and ties; "
          "area without macros")


if __name__ == "__main__":
    main()
