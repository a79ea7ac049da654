import argparse
import csv
import hashlib
import json
import os
import sys


def fail(message):
    print(f"hand-off comparison: FAIL, {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "REPORT", "DEF"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.results):
        fail(f"no {arguments.results}; run the hand-off check first")
    read = {}
    with open(arguments.results) as results:
        for row in csv.reader(results, delimiter="\t"):
            if len(row) != 8:
                fail(f"unparsed line in {arguments.results}: {row}")
            level, view, mode, corner = row[:4]
            read[(level, view, mode, corner)] = tuple(float(value) for value in row[4:])

    # sign-off's figures, of the same layout
    rows = []
    for level, report_path, def_path in arguments.level:
        if not os.path.isfile(report_path):
            fail(f"no sign-off report {report_path}")
        with open(report_path) as source:
            report = json.load(source)
        inputs = report.get("inputs", {})
        if def_path not in inputs:
            fail(f"{report_path} names no {def_path} among its inputs")
        if inputs[def_path] != sha256(def_path):
            fail(f"{report_path} was made on another {def_path}")
        figures = report.get("figures", {})
        for mode in ("func", "shift"):
            for corner in ("ss", "ff"):
                if (level, "netlist", mode, corner) not in read:
                    fail(f"the hand-off check read no {level} {mode} {corner}")
                ours = read[(level, "netlist", mode, corner)]
                for index, check in enumerate(("setup", "hold")):
                    key = f"{check}_slack_{mode}_{corner.upper()}_ns"
                    if key not in figures:
                        fail(f"{report_path} has no {key}")
                    theirs = figures[key] * 1000.0
                    rows.append((level, mode, corner, check, ours[index], theirs, ours[index] - theirs))

    print("hand-off comparison: worst slack in ps, the hand-off folder read alone against sign-off")
    print(f"{'level':12} {'mode':6} {'corner':6} {'check':6} {'hand-off':>10} {'sign-off':>10} {'difference':>10}")
    worst = 0.0
    for level, mode, corner, check, ours, theirs, difference in rows:
        print(f"{level:12} {mode:6} {corner:6} {check:6} {ours:10.2f} {theirs:10.2f} {difference:10.2f}")
        worst = max(worst, abs(difference))

    # each model beside its netlist over the port paths, which the check compares port by port
    print("hand-off comparison: worst slack in ps over the paths through the ports, each model beside its netlist")
    print(f"{'level':12} {'mode':6} {'corner':6} {'check':6} {'model':>10} {'netlist':>10} {'difference':>10}")
    for level, _, _ in arguments.level:
        for mode in ("func", "shift"):
            for corner in ("ss", "ff"):
                for view in ("model", "netlist"):
                    if (level, view, mode, corner) not in read:
                        fail(f"the hand-off check read no {level} {view} {mode} {corner}")
                model = read[(level, "model", mode, corner)]
                netlist = read[(level, "netlist", mode, corner)]
                for index, check in ((2, "setup"), (3, "hold")):
                    print(f"{level:12} {mode:6} {corner:6} {check:6} {model[index]:10.2f} {netlist[index]:10.2f} "
                          f"{model[index] - netlist[index]:10.2f}")

    verdict = "PASS" if worst <= arguments.tolerance_ps else "FAIL"
    print(f"hand-off comparison: {verdict}, largest difference {worst:.2f} ps against {arguments.tolerance_ps:.2f} ps")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
