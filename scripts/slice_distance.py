#!/usr/bin/env python3
import argparse
import math
import os
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_rows(path, columns, label):
    # name followed by numbers; comment lines start with #
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != columns:
                raise SystemExit(f"slice distance: FAIL, {path}:{number}: {len(fields)} fields in a line of {label}")
            rows[unescape(fields[0])] = fields[1:]
    if not rows:
        raise SystemExit(f"slice distance: FAIL, {path} lists no register")
    return rows


def to_floats(path, name, values):
    try:
        return [float(value) for value in values]
    except ValueError:
        raise SystemExit(f"slice distance: FAIL, {path}: unparsed numbers for {name}")


def from_report(path):
    # register site_x site_y x y distance, in um
    distances = {}
    for name, values in read_rows(path, 6, "the slice report").items():
        site_x, site_y, x, y, distance = to_floats(path, name, values)
        if abs(math.hypot(x - site_x, y - site_y) - distance) > 0.002:
            raise SystemExit(f"slice distance: FAIL, {path}: {name} gives {distance} um, its coordinates "
                             f"{math.hypot(x - site_x, y - site_y):.3f} um")
        distances[name] = distance
    return distances


def from_layout(def_path, sites_path):
    # register band column row site_x site_y, in um, against the register's origin in the DEF
    sites = {name: to_floats(sites_path, name, values[3:5])
             for name, values in read_rows(sites_path, 6, "the sites file").items()}
    units = None
    places = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and unescape(match.group(1)) in sites:
                    places[unescape(match.group(1))] = (int(match.group(4)), int(match.group(5)))
    if units is None or not inside:
        raise SystemExit(f"slice distance: FAIL, {def_path} has no units or no components")
    missing = sorted(set(sites) - set(places))
    if missing:
        raise SystemExit(f"slice distance: FAIL, {len(missing)} slice registers are not placed in {def_path}, "
                         f"such as {missing[0]}")
    return {name: math.hypot(places[name][0] / units - site[0], places[name][1] / units - site[1])
            for name, site in sites.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="slice report of the layout flow")
    parser.add_argument("--def", dest="def_path", help="layout whose registers are measured")
    parser.add_argument("--sites", help="sites that the slice placement wrote")
    parser.add_argument("--limit", type=float, default=2.0)
    arguments = parser.parse_args()
    if arguments.report is None and arguments.def_path is None:
        raise SystemExit("slice distance: FAIL, neither a report nor a layout given")
    if (arguments.def_path is None) != (arguments.sites is None):
        raise SystemExit("slice distance: FAIL, a layout needs its sites file, and a sites file its layout")
    for path in (arguments.report, arguments.def_path, arguments.sites):
        if path is not None and not os.path.isfile(path):
            raise SystemExit(f"slice distance: FAIL, no {path}")

    sources = []
    if arguments.report is not None:
        sources.append((arguments.report, from_report(arguments.report)))
    if arguments.def_path is not None:
        sources.append((arguments.def_path, from_layout(arguments.def_path, arguments.sites)))

    failures = 0
    for path, distances in sources:
        worst = max(distances, key=distances.get)
        over = sorted((name for name, distance in distances.items() if distance > arguments.limit),
                      key=distances.get, reverse=True)
        print(f"{path}: {len(distances)} registers, farthest {distances[worst]:.3f} um ({worst}), "
              f"{len(over)} beyond {arguments.limit} um")
        for name in over[:10]:
            print(f"  {name} {distances[name]:.3f} um")
        failures += len(over)
    if len(sources) == 2 and set(sources[0][1]) != set(sources[1][1]):
        print("the report and the sites file list different registers")
        failures += 1

    worst = max(max(distances.values()) for _, distances in sources)
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"slice distance: {verdict}, farthest register {worst:.3f} um from its site, at most {arguments.limit} um")
    raise SystemExit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
