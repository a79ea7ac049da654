import argparse
import hashlib
import os
import sys
import textwrap

TOP_TEXT = """\
farsund_det is the top level of Farsund-DET, the massive-MIMO uplink detector, on ASAP7 at 1.125 GHz
(``core_clk`` 889 ps, ``ring_clk`` 10 ns). It contains sixteen ``det_tile`` instances, whose own views are in
``../det_tile``, and fourteen SRAM macros of the ASAP7 platform. Every file was written by ``make handoff`` from
the final database, {database} (md5 {database_md5}), and this note by ``flow/handoff/readme.py``.
"""

TILE_TEXT = """\
det_tile is the hardened logic tile of Farsund-DET, placed sixteen times in ``farsund_det``. Every file was
written by ``make handoff`` from the final database, {database} (md5 {database_md5}), and this note by
``flow/handoff/readme.py``.
"""

ABSTRACT_TEXT = {
    "farsund_det": """\
The LEF closes M1 to M7 over the whole die, and M8 where the block's own supply straps lie. The VDD and VSS
pins are the M9 straps.
""",
    "det_tile": """\
The LEF closes M1 to M5 over the whole die, and the VDD and VSS pins are the M6 straps across the tile. The
top level was built with the same abstract closed on M6 as well.
""",
}

ESTIMATE_TEXT = {
    "farsund_det": """\
The SRAM macros have a typical view only, which serves both corners with a 10% derate on their arcs. Every
figure of the Liberty models that rests on an SRAM arc is therefore an estimate, and so is every path through
an SRAM that the netlist and SPEF time. The SRAMs are empty cells in the GDS, placed by their abstracts.
""",
    "det_tile": """\
The tile holds no SRAM, so its timing views rest on the ASAP7 cell libraries alone.
""",
}

CONTENTS = {
    ".gds": "layout",
    ".lef": "abstract",
    "_func_ss.lib": "timing model, functional mode at SS (0.63 V, 100 C)",
    "_func_ff.lib": "timing model, functional mode at FF",
    "_shift_ss.lib": "timing model, scan shift at SS",
    "_shift_ff.lib": "timing model, scan shift at FF",
    ".v": "routed netlist",
    ".spef": "parasitics for both the slow (max RC) and the fast (min RC) corner",
    "_func_ss.sdc": "constraints, functional mode at SS",
    "_func_ff.sdc": "constraints, functional mode at FF",
    "_shift_ss.sdc": "constraints, scan shift at SS",
    "_shift_ff.sdc": "constraints, scan shift at FF",
    "slice_place.tcl": "slice placement script",
    "slice_distance.rpt": "site of every slice register and its distance from it after detailed placement",
}


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def contents(level, name):
    if name == level + ".gds" and level == "farsund_det":
        return "layout, with the tiles' GDS merged in"
    if name == level + ".v":
        return "routed netlist, fill cells left out"
    for suffix, text in CONTENTS.items():
        if name == level + suffix or name == suffix:
            return text
    sys.exit(f"readme: no description of {name}")


def overhang(lef):
    size = None
    edges = []
    with open(lef) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["RECT"]:
                edges.append([float(word) for word in words[1:5]])
    if size is None or not edges:
        sys.exit(f"readme: no outline or shapes in {lef}")
    reach = max(max(-x0, -y0, x1 - size[0], y1 - size[1]) for x0, y0, x1, y1 in edges)
    if reach <= 0:
        return ""
    return f"Shapes reach {reach * 1000:.0f} nm past the die edge, as drawn, and the abstract keeps them so."


def reflow(part):
    if part.startswith("="):
        return part
    paragraphs = part.split("\n\n")
    filled = [textwrap.fill(" ".join(paragraph.split()), 112, break_on_hyphens=False, break_long_words=False)
              for paragraph in paragraphs if paragraph.strip()]
    return "\n\n".join(filled) + ("\n" if part.endswith("\n") else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    level = arguments.level
    for path in [arguments.database] + arguments.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"readme: missing or empty {path}")

    rows = [(os.path.basename(path), contents(level, os.path.basename(path)), md5(path)) for path in arguments.files]
    widths = [max(len(row[column]) for row in rows + [("file", "contents", "md5")]) for column in range(3)]
    rule = " ".join("=" * width for width in widths)
    table = [rule, " ".join(word.ljust(width) for word, width in zip(("file", "contents", "md5"), widths)).rstrip(), rule]
    table += [" ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)

    title = f"{level} hand-off views"
    fields = {"database": arguments.database, "database_md5": md5(arguments.database)}
    text = [title, "=" * len(title), "", (TOP_TEXT if level == "farsund_det" else TILE_TEXT).format(**fields)]
    text += ["Files", "-----", "", "\n".join(table), ""]
    text += ["Corners and parasitics", "----------------------", "", """\
The timing models and constraints exist for SS (0.63 V, 100 C) and FF. The ASAP7 platform has one set of
extraction rules, the nominal one, so the single SPEF serves the slow (max RC) corner with SS and the fast
(min RC) corner with FF, as it does at sign-off. It was extracted from the final DEF by OpenROAD with those
rules and the platform's per-cut via resistances, as sign-off extracts, and the netlist timed on it gives
sign-off's slack (``make handoff-compare``).

There is one timing model for each mode and corner, written on this SPEF from the constraints file of the same
mode and corner without its ``set_driving_cell`` lines, in a session with that corner alone. Read a model with
the constraints of its own mode and corner. The top's models hold each tile by the tile's model of the same mode
and corner. ``make handoff-check`` compares every model with its netlist port by port and fails where a model
reads a port path better than the netlist by more than its stated tolerance. The integration notes, section
Reading the hand-off, give what the models read against the netlist and where they differ.
"""]
    text += ["Constraints", "-----------", "", """\
There is one file for each mode and corner. The project's constraints count the port budgets from the clock's
arrival at a register near the mean of the routed tree. Here that arrival is resolved at the file's corner and
added to every such delay (the late arrival to ``-max``, the early one to ``-min``), so the files source nothing
and time the ports as sign-off did. Each file names the register and the arrivals. Clocks are propagated. Time
them with on-chip variation and with the recovery, removal and clock-gating checks enabled, as sign-off does.
Times are in ps and capacitances in fF. The resolved arrivals belong with the SPEF in this folder, and must be
resolved anew for any other extraction.

The kit's clock gates (``ICG*``) hold one falling arc of their clock under the condition
``(ENA) + (!ENA * SE)``, which OpenSTA drops while ``scan_en`` is held high. In shift mode the clock then
stops at every gate and the registers behind it go untimed. The constraints here were resolved, and are read
by ``make handoff-check``, with run-time copies of the kit's sequential libraries that leave this condition
out of the timing arcs, as sign-off's timing does.
"""]
    lefs = [path for path in arguments.files if path.endswith(".lef")]
    if len(lefs) != 1:
        sys.exit("readme: no single abstract among the files")
    text += ["Abstract", "--------", "", ABSTRACT_TEXT[level] + overhang(lefs[0]) + "\n"]
    text += ["Estimates", "---------", "", ESTIMATE_TEXT[level]]
    if level == "det_tile":
        text += ["Slice placement", "---------------", "", """\
``slice_place.tcl`` places every register of the multiply-accumulate lanes and the recurrence unit in its
bit-slice column. ``slice_distance.rpt`` gives each such register's scripted site and its distance from it after
detailed placement. Every register must lie within 2 um of its site.
"""]
    with open(arguments.out, "w") as out:
        out.write("\n".join(reflow(part) for part in text).rstrip() + "\n")


if __name__ == "__main__":
    main()
