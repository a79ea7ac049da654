#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import tomllib


def fail(message):
    print(f"ir drop: FAIL, {message}")
    raise SystemExit(1)


def share(level):
    path = f"signoff/{level}.limits.toml"
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        fail(f"{path} gives no ir_drop_pct")


def from_signoff(path, supply_mv):
    # the figures of a run whose ir check ran; None where there is no such run
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        return None
    figures = dict(report.get("figures", {}))
    # a check's own figures carry their value in a record
    figures.update({name: entry["value"] if isinstance(entry, dict) else entry
                    for name, entry in check.get("figures", {}).items()})
    power = figures.get("power_mw", report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw"))
    if "ir_drop_mv" in figures:
        return 100.0 * float(figures["ir_drop_mv"]) / supply_mv, power
    if "ir_drop_pct" in figures:
        return float(figures["ir_drop_pct"]), power
    fail(f"{path}: the ir check gives no ir_drop_mv or ir_drop_pct")


def estimate(level, environment, log):
    # the layout tool's own analysis, at the default activity
    command = shlex.split(os.environ["PNR_RUN"]) + ["scripts/ir_drop.tcl"]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"the {level} analysis timed out")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"the {level} analysis ended with status {run.returncode} (see {log})")
    drops = [float(value) for value in re.findall(rf"^IR {level} V\w+ (\S+) %", run.stdout, re.M)]
    power = re.search(rf"^IR {level} power (\S+) W", run.stdout, re.M)
    if len(drops) != 2 or not power:
        fail(f"unparsed {level} analysis (see {log})")
    return max(drops), 1000.0 * float(power.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply-mv", type=float, required=True)
    parser.add_argument("--block-report", required=True, help="sign-off report of the tile")
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block-spef", default="")
    parser.add_argument("--top-report", required=True, help="sign-off report of the top")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--macro-mw", default="fakeram7_64x256=5.0,fakeregfile_128x64=2.0")
    arguments = parser.parse_args()
    for variable in ("PNR_RUN", "KIT_PLATFORM_DIR", "KIT_TECH_LEF", "KIT_CELL_LEFS", "KIT_SS_LIBS",
                     "MACRO_LEFS", "MACRO_LIBS", "TILE_LEF", "TILE_SS_LIB"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")
    os.makedirs(arguments.out, exist_ok=True)

    rows = []
    block_power = None
    for level, report, def_path, spef, sdc in (
            ("det_tile", arguments.block_report, arguments.block_def, arguments.block_spef,
             "constraints/det_tile/func.sdc"),
            ("farsund_det", arguments.top_report, arguments.top_def, arguments.top_spef,
             "constraints/farsund_det/func.sdc")):
        found = from_signoff(report, arguments.supply_mv)
        if found:
            drop, power = found
            source = f"sign-off, {report}"
        else:
            for path in (def_path, spef, sdc):
                if path and not os.path.isfile(path):
                    fail(f"no sign-off figure for {level} and no {path} to estimate it from")
            environment = dict(os.environ, DEF=def_path, SPEF=spef, SDC=sdc)
            lefs = [os.environ["KIT_TECH_LEF"]] + os.environ["KIT_CELL_LEFS"].split()
            libs = os.environ["KIT_SS_LIBS"].split()
            macro_power = []
            if level == "farsund_det":
                lefs += os.environ["MACRO_LEFS"].split() + [os.environ["TILE_LEF"]]
                libs += os.environ["MACRO_LIBS"].split() + [os.environ["TILE_SS_LIB"]]
                for entry in arguments.macro_mw.split(","):
                    master, milliwatts = entry.split("=")
                    macro_power += [master, str(float(milliwatts) / 1000.0)]
                if block_power is None:
                    fail("no power of the tile for the top's analysis")
                macro_power += ["det_tile", str(block_power / 1000.0)]
            environment.update(LEFS=" ".join(lefs), LIBS=" ".join(libs), MACRO_POWER=" ".join(macro_power))
            drop, power = estimate(level, environment, os.path.join(arguments.out, f"{level}.log"))
            source = "estimate at activity 0.1 without a workload" + ("" if spef else ", placement wires")
        if level == "det_tile":
            block_power = power
        rows.append((level, drop, share(level), source))

    failures = 0
    for level, drop, limit, source in rows:
        verdict = "ok" if drop <= limit else "over"
        failures += drop > limit
        print(f"{level:12s} {drop:6.2f} % against its share of {limit:.1f} %  {verdict}  ({source})")
    total = sum(row[1] for row in rows)
    budget = sum(row[2] for row in rows)
    failures += total > budget
    print(f"{'both levels':12s} {total:6.2f} % against {budget:.1f} % per rail")
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"ir drop: {verdict}, tile {rows[0][1]:.2f} %, top {rows[1][1]:.2f} %, together {total:.2f} % of "
          f"{arguments.supply_mv:.0f} mV")
    raise SystemExit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
