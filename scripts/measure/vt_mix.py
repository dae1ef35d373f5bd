#!/usr/bin/env python3
# Threshold-voltage mix of the final netlists

import argparse
import glob
import os
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam"}
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}


def fail(message):
    print(f"FAIL vt_mix: {message}")
    sys.exit(1)


def lef_classes(pattern):
    """{master: class words} from the platform's cell LEFs."""
    classes = {}
    files = sorted(glob.glob(pattern))
    if not files:
        fail(f"no cell LEF matches {pattern}")
    for path in files:
        master = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = " ".join(words[1:]).rstrip(" ;")
                master = None
    return classes


def netlist_masters(path):
    """Counter of masters over the instances of every module in a structural Verilog file."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    masters = Counter()
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            modules += 1
        while words and words[0] in ("endmodule",):
            words = words[1:]
        if not words or words[0] in KEYWORDS or words[0].startswith("`"):
            continue
        match = re.match(r"\s*(?:endmodule\s+)?([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                         statement, re.S)
        if not match:
            fail(f"{path}: cannot read the statement {' '.join(words)[:80]!r}")
        masters[match[1]] += 1
    if not modules:
        fail(f"{path} holds no module")
    return masters


def def_masters(path):
    """Counter of masters over the COMPONENTS section of a DEF."""
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section[2], re.M))
    if sum(masters.values()) != int(section[1]):
        fail(f"{path}: read {sum(masters.values())} components of {section[1]}")
    return masters


def classify(masters, classes):
    """Counter of kinds: LVT, SLVT, RVT, SRAM, physical, other (macros and partitions)."""
    kinds = Counter()
    for master, count in masters.items():
        flavour = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if flavour and set(classes.get(master, "").split()) & PHYSICAL_CLASSES:
            kinds["physical"] += count
        elif flavour:
            kinds[FLAVOURS[flavour[1]]] += count
        else:
            kinds["other"] += count
    return kinds


def share(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold voltage, per level and together.")
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="the level's final DEF, to count tap, fill and decap cells too")
    parser.add_argument("--limit", type=float, default=28.0, help="most SLVT, percent of logic cells")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef"))
    arguments = parser.parse_args()
    classes = lef_classes(arguments.lef)

    # Count each level
    levels = {}
    for entry in arguments.netlist:
        level, _, path = entry.partition("=")
        if not path or not Path(path).is_file():
            fail(f"cannot read the netlist {entry!r}")
        print(f"[vt_mix] {level}: reading {path}")
        levels[level] = {"logic": classify(netlist_masters(path), classes)}
    for entry in arguments.defs:
        level, _, path = entry.partition("=")
        if level not in levels:
            fail(f"--def names {level!r}, which has no netlist")
        if not path or not Path(path).is_file():
            fail(f"cannot read the DEF {entry!r}")
        print(f"[vt_mix] {level}: reading {path}")
        levels[level]["placed"] = classify(def_masters(path), classes)

    # Report logic cells, and all placed cells where a DEF was given
    print()
    print("Logic cells are the standard cells of the final netlists, which leave out tap, fill and decap cells.")
    print("Macros and the partition instance are counted apart, as blocks.")
    print(f"{'level':<12} {'scope':<8} {'LVT':>7} {'SLVT':>7} {'RVT':>5} {'physical':>9} {'cells':>7} {'SLVT %':>7} {'blocks':>7}")
    together = {"logic": Counter(), "placed": Counter()}
    for level, counts in levels.items():
        for scope in ("logic", "placed"):
            if scope not in counts:
                continue
            kinds = counts[scope]
            together[scope] += kinds
            cells = kinds["LVT"] + kinds["SLVT"] + kinds["RVT"] + kinds["SRAM"] + (kinds["physical"] if scope == "placed" else 0)
            if scope == "logic" and kinds["physical"]:
                print(f"note: {level} netlist holds {kinds['physical']} tap, fill or decap cells, left out of its logic count")
            print(f"{level:<12} {scope:<8} {kinds['LVT']:>7} {kinds['SLVT']:>7} {kinds['RVT']:>5} {kinds['physical']:>9} "
                  f"{cells:>7} {share(kinds['SLVT'], cells):>7.2f} {kinds['other']:>7}")
            counts[scope + "_cells"] = cells
    logic = together["logic"]
    logic_cells = logic["LVT"] + logic["SLVT"] + logic["RVT"] + logic["SRAM"]
    print(f"{'together':<12} {'logic':<8} {logic['LVT']:>7} {logic['SLVT']:>7} {logic['RVT']:>5} {'':>9} "
          f"{logic_cells:>7} {share(logic['SLVT'], logic_cells):>7.2f}")
    if len(together["placed"]) and all("placed" in counts for counts in levels.values()):
        placed = together["placed"]
        placed_cells = sum(placed[kind] for kind in ("LVT", "SLVT", "RVT", "SRAM", "physical"))
        print(f"{'together':<12} {'placed':<8} {placed['LVT']:>7} {placed['SLVT']:>7} {placed['RVT']:>5} "
              f"{placed['physical']:>9} {placed_cells:>7} {share(placed['SLVT'], placed_cells):>7.2f}")
    print()

    # Judge the SLVT share of logic cells over both levels
    if not logic_cells:
        fail("no standard cell was found")
    slvt = share(logic["SLVT"], logic_cells)
    if slvt > arguments.limit:
        fail(f"SLVT is {slvt:.2f}% of {logic_cells} logic cells over both levels, above {arguments.limit:g}%")
    print(f"PASS vt_mix: SLVT is {slvt:.2f}% of {logic_cells} logic cells over both levels, "
          f"at most {arguments.limit:g}%")


if __name__ == "__main__":
    main()
