#!/usr/bin/env python3
import argparse
import random
import re
import sys

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
CHAINS = 32
LONGEST = 600
DOMAINS = {"RING": range(0, 1), "AON": range(1, 9), "PD_EST": range(9, 32)}
CLOCKS = {"RING": "clk_ring", "AON": "clk_core", "PD_EST": "clk_core"}
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")

# Cells that a clock may pass on its way from a port to a flop
CLOCK_BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Failure(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    # The listing has the database's names, which escape brackets.
    return re.sub(r"\\(.)", r"\1", name.strip())


# LISTING

def read_listing(path):
    chains = {}
    current = None
    errors = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the chain listing: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s*", line)
        if header:
            index, domain, length = int(header.group(1)), header.group(2), int(header.group(3))
            if index in chains:
                raise Failure(f"{path}:{number}: chain {index} is listed twice")
            if domain not in DOMAINS:
                raise Failure(f"{path}:{number}: unknown domain {domain}")
            chains[index] = {"domain": domain, "length": length, "flops": [], "line": number}
            current = index
        elif line[0].isspace() and len(line.split()) == 1 and current is not None:
            chains[current]["flops"].append(database_name(line))
        else:
            raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")

    missing = [index for index in range(CHAINS) if index not in chains]
    if missing:
        errors.append(f"chains missing from the listing: {missing}")
    extra = [index for index in chains if index >= CHAINS]
    if extra:
        errors.append(f"chains beyond scan_in[{CHAINS - 1}]: {extra}")

    owner = {}
    for index in sorted(chains):
        chain = chains[index]
        expected = [name for name, indices in DOMAINS.items() if index in indices]
        if expected and chain["domain"] != expected[0]:
            errors.append(f"chain {index} is listed as {chain['domain']}, "
                          f"but chain {index} belongs to {expected[0]}")
        if len(chain["flops"]) != chain["length"]:
            errors.append(f"chain {index}: header gives {chain['length']} flops, "
                          f"{len(chain['flops'])} are listed")
        if not 1 <= len(chain["flops"]) <= LONGEST:
            errors.append(f"chain {index}: {len(chain['flops'])} flops, "
                          f"the limit is 1 to {LONGEST}")
        for flop in chain["flops"]:
            if flop in owner:
                errors.append(f"{flop} is listed in chains {owner[flop]} and {index}")
            owner[flop] = index
    return chains, errors


# NETLIST

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read the netlist: {error}")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)

    names = re.findall(r"\bmodule\s+(" + IDENT + ")", text)
    if len(names) != 1:
        raise Failure(f"a flat netlist with one module is needed, found {len(names)} modules")
    body = re.search(r"\bmodule\b.*?\)\s*;(.*)\bendmodule\b", text, flags=re.S)
    if not body:
        raise Failure("module body not found")

    cells = {}
    aliases = {}
    inputs = set()
    statements = [(None, text[:body.start(1)].strip())]
    for raw in body.group(1).split(";"):
        # An escaped name ends at white space, so the raw text is written back.
        statement = raw.strip()
        kept = raw.lstrip() + ";"
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in DECLARATIONS:
            if word == "input":
                declared = re.sub(r"\[[^\]]*\]", " ", statement[len(word):])
                inputs.update(plain(name) for name in declared.split(","))
            statements.append((None, kept))
            continue
        if word == "assign":
            assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
            if not assign:
                raise Failure(f"assign not understood: {statement[:80]}")
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            statements.append((None, kept))
            continue
        instance = re.fullmatch(r"(" + IDENT + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENT + r")\s*\((.*)\)",
                                statement, flags=re.S)
        if not instance:
            raise Failure(f"statement not understood: {statement[:80]}")
        pins = {pin: plain(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", instance.group(3))}
        cells[plain(instance.group(2))] = (plain(instance.group(1)), pins)
        statements.append((plain(instance.group(2)), kept))
    statements.append((None, "endmodule"))
    return cells, aliases, inputs, statements


def model_outputs(paths):
    outputs = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read the model {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            pattern = r"\boutput\b(.*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)"
            for declaration in re.findall(pattern, match.group(2), flags=re.S):
                declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
                for part in declaration.split(","):
                    words = [word for word in part.split() if word not in ("logic", "wire", "reg", "signed")]
                    if words:
                        names.add(words[-1])
            outputs[match.group(1)] = names
    return outputs


# SHIFT CONE
# Only cells that reach a scan output other than through the D pin of a scan
# flop are simulated, which leaves out the datapath. Those D pins are left
# undriven. With SE high the flop ignores D, and with SE low or unknown the
# flop turns unknown, so the cut can only make a chain fail.

def shift_cone(cells, aliases, outputs):
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            raise Failure(f"no model for {master} ({name})")
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = name

    kept = set()
    frontier = [f"scan_out[{index}]" for index in range(CHAINS)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in aliases:
            frontier.append(aliases[net])
        if net not in drivers or drivers[net] in kept:
            continue
        name = drivers[net]
        kept.add(name)
        master, pins = cells[name]
        for pin, source in pins.items():
            if pin in outputs[master] or (master.startswith("SDFH") and pin == "D"):
                continue
            frontier.append(source)
    return kept


def clock_roots(cells, aliases, inputs):
    drivers = {}
    for name, (master, pins) in cells.items():
        if CLOCK_GATE.match(master) and "GCLK" in pins:
            drivers[pins["GCLK"]] = (name, "CLK")
        elif CLOCK_BUFFER.match(master) and "Y" in pins:
            drivers[pins["Y"]] = (name, "A")

    roots = {}

    def root(net):
        path = []
        while net not in roots:
            if net in path or len(path) > 200:
                return "a loop"
            path.append(net)
            if net in inputs:
                roots[net] = net
            elif net in aliases:
                net = aliases[net]
            elif net in drivers:
                cell, pin = drivers[net]
                net = cells[cell][1].get(pin, "")
            else:
                roots[net] = f"net {net}, which no port, buffer or clock gate drives"
        for visited in path:
            roots[visited] = roots[net]
        return roots[net]

    return root


# CHECK AND STIMULUS

def check(arguments):
    chains, errors = read_listing(arguments.chains)
    cells, aliases, inputs, statements = read_netlist(arguments.netlist)
    root = clock_roots(cells, aliases, inputs)

    scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    listed = set()
    for index in sorted(chains):
        chain = chains[index]
        for flop in chain["flops"]:
            listed.add(flop)
            if flop not in cells:
                errors.append(f"chain {index}: {flop} is not in the netlist")
                continue
            master, pins = cells[flop]
            if flop not in scan_flops:
                errors.append(f"chain {index}: {flop} is a {master}, not a scan flop")
                continue
            inside = flop.startswith("u_est/")
            if inside != (chain["domain"] == "PD_EST"):
                errors.append(f"chain {index} ({chain['domain']}): {flop} is "
                              f"{'inside' if inside else 'outside'} u_est")
            clock = root(pins.get("CLK", ""))
            if clock != CLOCKS[chain["domain"]]:
                errors.append(f"chain {index} ({chain['domain']}): {flop} is clocked from {clock}")
    unlisted = sorted(scan_flops - listed)
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops are in no chain, for example {unlisted[:5]}")

    print(f"{len(cells)} cells, {len(scan_flops)} scan flops, {len(chains)} chains listed")
    if errors:
        for error in errors[:40]:
            print(f"ERROR {error}")
        if len(errors) > 40:
            print(f"ERROR ... {len(errors) - 40} more")
        return 1

    kept = shift_cone(cells, aliases, model_outputs(arguments.models))
    with open(arguments.cone, "w") as handle:
        for name, text in statements:
            if name is None or name in kept:
                handle.write(text + "\n")
    print(f"{len(kept)} cells reach a scan output other than through D")

    lengths = [chains[index]["length"] for index in range(CHAINS)]
    cycles = max(lengths) + arguments.extra
    generator = random.Random(arguments.seed)
    with open(arguments.stream, "w") as handle:
        for _ in range(cycles):
            handle.write(f"{generator.getrandbits(CHAINS):08x}\n")
    with open(arguments.lengths, "w") as handle:
        handle.write(" ".join(str(length) for length in lengths) + "\n")
    print(f"chain lengths {min(lengths)} to {max(lengths)}, {cycles} shift cycles")
    return 0


# COMPARISON

def plural(cycles):
    return f"{cycles} cycle" if cycles == 1 else f"{cycles} cycles"


def read_trace(path, width, cycles):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the trace: {error}")
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"(\d+) ([01xzXZ]+)", line.strip())
        if not match or len(match.group(2)) != width:
            raise Failure(f"{path}:{number}: line not understood: {line[:80]}")
        values[int(match.group(1))] = match.group(2).lower()
    if sorted(values) != list(range(cycles + 1)):
        raise Failure(f"{path}: {len(values)} cycles recorded, {cycles + 1} expected")
    return values


def compare(arguments):
    lengths = [int(word) for word in open(arguments.lengths).read().split()]
    stream = [int(line, 16) for line in open(arguments.stream).read().split()]
    cycles = len(stream)
    core = read_trace(arguments.core_trace, CHAINS, cycles)
    ring = read_trace(arguments.ring_trace, 1, cycles)

    failed = 0
    for index, length in enumerate(lengths):
        trace = ring if index == 0 else core
        observed = [trace[cycle][-1 - index] if index else trace[cycle][0] for cycle in range(cycles + 1)]
        sent = [(word >> index) & 1 for word in stream]
        polarity = length & 1
        wrong = [cycle for cycle in range(length, cycles + 1)
                 if observed[cycle] != str(sent[cycle - length] ^ polarity)]
        if not wrong:
            continue
        failed += 1
        steady = set(observed[length:])
        if len(steady) == 1:
            print(f"chain {index}: scan_out[{index}] stays {steady.pop()} after cycle {length}")
            continue
        print(f"chain {index}: {len(wrong)} of {cycles + 1 - length} bits differ from the stream "
              f"delayed by {plural(length)}{', inverted' if polarity else ''}, first at cycle {wrong[0]}")
        known = [cycle for cycle in range(cycles + 1) if observed[cycle] in "01"]
        for delay in range(0, cycles):
            for flip in (0, 1):
                tail = [cycle for cycle in range(delay, cycles + 1) if cycle in known]
                if len(tail) > 32 and all(observed[cycle] == str(sent[cycle - delay] ^ flip) for cycle in tail):
                    print(f"chain {index}: scan_out[{index}] matches the stream delayed by "
                          f"{plural(delay)}{', inverted' if flip else ''}")
                    break
            else:
                continue
            break
    print(f"{CHAINS - failed} of {CHAINS} chains shift as listed, "
          f"{cycles + 1 - max(lengths)} or more bits compared on each")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("netlist")
    checking.add_argument("chains")
    checking.add_argument("--stream", required=True)
    checking.add_argument("--lengths", required=True)
    checking.add_argument("--seed", type=int, default=1)
    checking.add_argument("--extra", type=int, default=64)
    checking.add_argument("--cone", required=True, help="netlist of the shift cone, written")
    checking.add_argument("--models", nargs="+", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("--stream", required=True)
    comparing.add_argument("--lengths", required=True)
    comparing.add_argument("--core-trace", required=True)
    comparing.add_argument("--ring-trace", required=True)
    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.command == "check" else compare(arguments)
    except Failure as failure:
        print(f"ERROR {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
