#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import shutil
import subprocess
import sys

LIMIT_PERCENT = 32.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(" + IDENT + r")\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "always", "initial",
            "supply0", "supply1", "tri", "parameter", "localparam", "function", "task", "begin", "end", "if"}
OUT = pathlib.Path(__file__).resolve().parent.parent / "build/checks/slvt"

MASTERS_TCL = """read_db $::env(SLVT_ODB)
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  puts "MASTER $master $count"
}
"""


def cannot_read(message):
    print(f"SLVT FAIL: {message}")
    sys.exit(2)


def verilog_masters(path, top):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)

    # INSTANCES PER MODULE
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENT + r")(.*?)\bendmodule\b", text, flags=re.S):
        counts = collections.Counter()
        for instance in INSTANCE.finditer(match.group(2)):
            if instance.group(1) not in KEYWORDS:
                counts[instance.group(1).strip()] += 1
        modules[match.group(1).strip()] = counts
    if not modules:
        cannot_read(f"no module in {path}")

    # FLATTEN FROM THE TOP
    if top is None:
        children = {child for counts in modules.values() for child in counts if child in modules}
        roots = [name for name in modules if name not in children]
        if len(roots) != 1:
            cannot_read(f"{path} has {len(roots)} top modules ({' '.join(roots[:5])}), name one with --top")
        top = roots[0]
    if top not in modules:
        cannot_read(f"module {top} not in {path}")

    totals = collections.Counter()

    def expand(name, times, depth):
        if depth > 64:
            cannot_read(f"{path} instantiates {name} recursively")
        for master, count in modules[name].items():
            if master in modules:
                expand(master, times * count, depth + 1)
            else:
                totals[master] += times * count

    expand(top, 1, 0)
    return totals


def odb_masters(path):
    if shutil.which("openroad") is None:
        cannot_read("openroad not found, so the database cannot be read")
    OUT.mkdir(parents=True, exist_ok=True)
    script = OUT / "masters.tcl"
    script.write_text(MASTERS_TCL)
    environment = dict(os.environ, SLVT_ODB=str(path))
    run = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(script)],
                         capture_output=True, text=True, env=environment, timeout=300)
    (OUT / "openroad.log").write_text(run.stdout + run.stderr)
    totals = collections.Counter()
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "MASTER":
            totals[fields[1]] += int(fields[2])
    if run.returncode != 0 or not totals:
        cannot_read(f"openroad could not read {path} (see {OUT / 'openroad.log'})")
    return totals


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or database")
    parser.add_argument("design", help="Verilog netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--top", help="top module of a Verilog netlist, if it has several")
    args = parser.parse_args()

    path = pathlib.Path(args.design)
    if not path.is_file():
        cannot_read(f"missing {path}")
    if path.suffix == ".odb":
        totals = odb_masters(path)
    elif path.suffix in (".v", ".sv"):
        totals = verilog_masters(path, args.top)
    else:
        cannot_read(f"{path} is neither a Verilog netlist nor an .odb database")

    # COUNT BY FLAVOUR
    flavours = collections.Counter()
    physical = 0
    other = 0
    for master, count in totals.items():
        match = CELL.search(master)
        if not match:
            other += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            flavours[match.group(1)] += count
    cells = sum(flavours.values())
    if cells == 0:
        cannot_read(f"no standard cell found in {path}")
    share = 100.0 * flavours["SL"] / cells

    print(f"{path}: {cells} standard cells, without {physical} fill, tap and decap cells "
          f"and {other} other instances (macros)")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{name:8} {flavours[flavour]:8d} {100.0 * flavours[flavour] / cells:6.1f}%")
    if share > LIMIT_PERCENT:
        print(f"SLVT FAIL: {share:.1f}% of cells, above the limit of {LIMIT_PERCENT:.0f}%")
        sys.exit(1)
    print(f"SLVT PASS: {share:.1f}% of cells, limit {LIMIT_PERCENT:.0f}%")


if __name__ == "__main__":
    main()
