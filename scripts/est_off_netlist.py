#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = r"(?:AND2|OR2|ICG)x\w*_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist with RVT masters, rewritten in place")
    parser.add_argument("models", nargs="+", help="cell models")
    parser.add_argument("--out", required=True, help="models of the flattened copies")
    args = parser.parse_args()

    listing = open("tb/est_off_points.svh").read()
    points = re.findall(r'name == "([^"]+)"', listing) + re.findall(r'GATE_POINT = "([^"]+)"', listing)
    if not points:
        sys.exit("est_off_netlist: no clamp in tb/est_off_points.svh")

    # A hierarchical netlist names an instance within its module, so a name that ends a listed
    # point keeps its master. Keeping one too many costs only a probe; the bench judges the names.
    def listed(name):
        name = name.replace("\\", "").replace("/", ".").strip()
        return any(point == name or point.endswith("." + name) for point in points)

    kept = 0
    renamed = set()

    def instance(match):
        nonlocal kept
        if listed(match.group(3)):
            kept += 1
            return match.group(0)
        renamed.add(match.group(2))
        return f"{match.group(1)}{match.group(2)}_flat {match.group(3)}"

    text = open(args.netlist).read()
    text = re.sub(r"^(\s*)(" + KINDS + r")\s+(\\\S+|\w+)", instance, text, flags=re.M)
    open(args.netlist, "w").write(text)

    # FLATTENED COPIES
    models = "".join(open(path).read() for path in args.models)
    with open(args.out, "w") as handle:
        for name in sorted(renamed):
            body = re.search(r"^module " + name + r"\b.*?^endmodule", models, flags=re.S | re.M)
            if not body:
                sys.exit(f"est_off_netlist: no model of {name}")
            handle.write(body.group(0).replace("module " + name, "module " + name + "_flat", 1) + "\n")
    print(f"est_off_netlist: {kept} cells keep their masters, {len(renamed)} cell types are flattened")


if __name__ == "__main__":
    main()
