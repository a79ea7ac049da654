#!/usr/bin/env python3
import argparse
import os
import re
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read(path, modules):
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            module = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
            if module:
                name = module.group(1)
                modules[name] = {"cells": Counter(), "blocks": Counter(), "physical": 0, "other": Counter()}
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            if name is None:
                raise SystemExit(f"{path}:{number}: an instance outside any module")
            cell = match.group(1)
            threshold = THRESHOLD.search(cell)
            if PHYSICAL.match(cell):
                modules[name]["physical"] += 1
            elif threshold:
                modules[name]["cells"][threshold.group(1)] += 1
            else:
                modules[name]["other"][cell] += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--limit", type=float, default=25.0)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        if not os.path.isfile(path):
            raise SystemExit(f"vt share: FAIL, no {path}")
        read(path, modules)
    if not modules:
        raise SystemExit("vt share: FAIL, no module in the netlists")

    # a hardened block is a module of another netlist; anything else without a threshold is a macro
    for module in modules.values():
        for cell, count in list(module["other"].items()):
            if cell in modules:
                module["blocks"][cell] += count
                del module["other"][cell]

    def flat(name):
        total = Counter(modules[name]["cells"])
        for block, count in modules[name]["blocks"].items():
            for threshold, cells in flat(block).items():
                total[threshold] += count * cells
        return total

    rows = []
    for name, module in modules.items():
        rows.append((name, module["cells"]))
        if module["blocks"]:
            rows.append((f"{name} with its blocks", flat(name)))

    failures = 0
    print(f"{'level':32s} {'cells':>8s} {'LVT':>8s} {'SLVT':>8s} {'RVT':>6s} {'SLVT %':>7s}")
    for name, cells in rows:
        total = sum(cells.values())
        if total == 0:
            print(f"{name:32s} no standard cells")
            failures += 1
            continue
        share = 100.0 * cells["SL"] / total
        print(f"{name:32s} {total:8d} {cells['L']:8d} {cells['SL']:8d} {cells['R']:6d} {share:7.2f}")
        if share > arguments.limit:
            failures += 1
    for name, module in modules.items():
        if module["other"]:
            print(f"{name}: macros {', '.join(f'{count} {cell}' for cell, count in sorted(module['other'].items()))}")
        print(f"{name}: {module['physical']} tap, filler and decap cells left out")

    worst = max(100.0 * cells["SL"] / max(1, sum(cells.values())) for _, cells in rows)
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"vt share: {verdict}, largest SLVT share {worst:.2f} % against at most {arguments.limit:.0f} %")
    raise SystemExit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
