#!/usr/bin/env python3
import argparse
import re
import sys

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "assign", "always", "always_ff",
            "always_comb", "initial", "localparam", "parameter", "supply0", "supply1", "tri",
            "genvar", "generate", "endgenerate", "function", "task", "integer"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(?<!\\)//[^\n]*", " ", text)


def modules(text):
    found = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENT + r")(.*?)\bendmodule\b", text, flags=re.S):
        found[match.group(1).strip()] = match.group(2)
    return found


def outputs(body):
    names = []
    pattern = r"\boutput\b(.*?)(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;)"
    for match in re.finditer(pattern, body, flags=re.S):
        declaration = re.sub(r"\[[^\]]*\]", " ", match.group(1))
        for part in declaration.split(","):
            words = [w for w in part.split() if w not in ("logic", "wire", "reg", "signed", "var")]
            if words and re.fullmatch(IDENT, words[-1]):
                names.append(words[-1])
    return names


def escape(name):
    return name + " " if name.startswith("\\") else name


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip()]


def instance(statement):
    match = re.match(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, flags=re.S)
    if not match or match.group(1) in KEYWORDS:
        return None
    pins = {}
    for pin in re.finditer(r"\.\s*(" + IDENT + r")\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[[^\]]*\])?)?\s*\)",
                           match.group(3)):
        if pin.group(2):
            pins[pin.group(1)] = pin.group(2).strip()
    return match.group(1), match.group(2).strip(), pins


ESTIMATOR_CELLS = None


def in_estimator(name):
    bare = name.lstrip("\\")
    if ESTIMATOR_CELLS is not None:
        return bare in ESTIMATOR_CELLS
    return bare.startswith("u_est/") or bare.startswith("u_est.")


def read_cells(path):
    # The listing has the database's names, which escape brackets.
    with open(path) as handle:
        cells = {re.sub(r"\\(.)", r"\1", line.strip()) for line in handle if line.strip()}
    if not cells:
        sys.exit(f"estimator_forces: {path} lists no cell")
    return cells


def flat_outputs(top_body, library):
    # Nets driven by an estimator cell and read anywhere else.
    drivers = {}
    readers = set()
    ports = set(outputs(top_body))
    for statement in statements(top_body):
        if statement.startswith("assign"):
            for net in re.findall(r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?", statement.split("=", 1)[1]):
                readers.add(net.strip())
            continue
        parsed = instance(statement)
        if not parsed:
            continue
        cell, name, pins = parsed
        master = re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", cell)
        if master not in library:
            sys.exit(f"estimator_forces: no model gives the pin directions of {cell} ({name})")
        for pin, net in pins.items():
            if pin in library[master]:
                if in_estimator(name):
                    drivers[net] = True
            elif not in_estimator(name):
                readers.add(net)
    leaving = []
    for net in drivers:
        base = re.sub(r"\s*\[\d+\]$", "", net)
        if net in readers or base in ports:
            leaving.append(net)
    return leaving


def clamp_cells(top_body, forced):
    # Clamp cells whose data input is not among the forced nets, for the log.
    total = 0
    missed = []
    for statement in statements(top_body):
        parsed = instance(statement)
        if parsed and "u_iso" in parsed[1] and "u_clamp" in parsed[1]:
            total += 1
            if not set(parsed[2].values()) & forced:
                missed.append(parsed[1])
    return total, missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="prefix of the two include files")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--cells", help="PD_EST cells of a placed netlist, one a line")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    global ESTIMATOR_CELLS
    if args.cells:
        ESTIMATOR_CELLS = read_cells(args.cells)

    design = {}
    for path in args.sources:
        with open(path) as handle:
            design.update(modules(strip_comments(handle.read())))
    if "iqc" not in design:
        sys.exit("estimator_forces: module iqc not found")
    top = design["iqc"]

    # ESTIMATOR INSTANCE OR FLAT NETLIST
    match = re.search(r"(?<![\w$/.\\])u_est\s*\(", top)
    # The module name is the last word before the instance name, after any
    # attribute that synthesis wrote in front of it.
    module = top[top.rfind(";", 0, match.start()) + 1:match.start()].split() if match else []
    if module and module[-1] in design:
        nets = ["u_est." + escape(name) for name in outputs(design[module[-1]])]
        origin = "output ports of u_est"
    else:
        library = {}
        for path in args.models:
            with open(path) as handle:
                for name, body in modules(strip_comments(handle.read())).items():
                    library[name] = set(outputs(body))
        leaving = flat_outputs(top, library)
        total, missed = clamp_cells(top, set(leaving))
        nets = [escape(net) for net in leaving]
        kind = "PD_EST" if ESTIMATOR_CELLS is not None else "u_est"
        origin = f"nets leaving {kind} cells; {total - len(missed)} of {total} clamp cells found by name take one"
        for name in missed[:8]:
            print(f"estimator_forces: note: no forced input on {name}")
    if not nets:
        sys.exit("estimator_forces: found no estimator output to force")

    # FORCE AND RELEASE STATEMENTS
    # Icarus refuses a force inside a task on a variable with a continuous driver,
    # so the statements are included inline in the testbench.
    with open(args.out + "_force.svh", "w") as handle:
        handle.writelines(f"force dut.{net} = 'x;\n" for net in nets)
    with open(args.out + "_release.svh", "w") as handle:
        handle.writelines(f"release dut.{net};\n" for net in nets)
    print(f"estimator_forces: {len(nets)} forced, from the {origin}")


if __name__ == "__main__":
    main()
