#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scan"))
import scan_chains  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out_netlist")
parser.add_argument("out_chains")
parser.add_argument("--long", action="store_true", help="move flops so that chain 9 holds 601")
parser.add_argument("--gates-tied", action="store_true", help="leave SE of the synthesis clock gates tied low")
arguments = parser.parse_args()

cells, aliases, inputs, _ = scan_chains.read_netlist(arguments.netlist)
root = scan_chains.clock_roots(cells, aliases, inputs)

# DOMAINS
groups = {"RING": [], "AON": [], "PD_EST": []}
for name, (master, pins) in sorted(cells.items()):
    if not master.startswith("SDFH"):
        continue
    clock = root(pins["CLK"])
    if clock == "clk_ring":
        groups["RING"].append(name)
    elif clock == "clk_core":
        groups["PD_EST" if name.startswith("u_est/") else "AON"].append(name)
    else:
        sys.exit(f"{name} is clocked from {clock}")

# CHAINS
# Flops are taken in name order, not in placement order. That serves the scan
# check, not a layout.
chains = {}
for domain, indices in scan_chains.DOMAINS.items():
    flops = groups[domain]
    count = len(indices)
    for position, index in enumerate(indices):
        chains[index] = (domain, flops[position * len(flops) // count:(position + 1) * len(flops) // count])
if arguments.long:
    domain, first = chains[9]
    _, second = chains[10]
    moved = 601 - len(first)
    chains[9] = (domain, first + second[:moved])
    chains[10] = (domain, second[moved:])

# STITCHING
source = {}
ends = {}
for index, (domain, flops) in chains.items():
    previous = f"scan_in[{index}]"
    for flop in flops:
        source[flop] = previous
        previous = cells[flop][1]["QN"]
    ends[index] = previous


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "


def stitch(match):
    name = match.group(2).strip().lstrip("\\")
    pins = re.sub(r"\.SE\((\\\S+ |[^()]*)\)", ".SE(scan_en)", match.group(3))
    pins = re.sub(r"\.SI\((\\\S+ |[^()]*)\)", lambda _: f".SI({escape(source[name])})", pins)
    return match.group(1) + pins + match.group(4)


# Synthesis ties SE of its clock gates low, so in shift they would pass the
# clock only when the functional enable is known and high.
def open_gate(match):
    return match.group(1) + re.sub(r"\.SE\((\\\S+ |[^()]*)\)", ".SE(scan_en)", match.group(2)) + match.group(3)


text = open(arguments.netlist).read()
text = re.sub(r"(\n\s*SDFH\w+\s+(\\\S+ |\w+)\s*\()(.*?)(\);)", stitch, text, flags=re.S)
if not arguments.gates_tied:
    text = re.sub(r"(\n\s*ICG\w+\s+(?:\\\S+ |\w+)\s*\()(.*?)(\);)", open_gate, text, flags=re.S)
text, ties = re.subn(r"\n\s*TIELO\w+\s+\S+\s*\(\.L\(scan_out\[\d+\]\)\);", "", text)
if ties != 32:
    sys.exit(f"expected 32 tie cells on scan_out, found {ties}")

# CHAIN ENDS
# Estimator chains leave through AND2 clamps that pass while iso_en is low.
lines = []
for index, (domain, flops) in sorted(chains.items()):
    end = escape(ends[index])
    if domain == "PD_EST":
        lines.append(f" AND2x2_ASAP7_75t_R \\u_iso/u_scan.g_bit[{index - 9}].u_clamp  "
                     f"(.A({end}), .B(\\u_iso/pass ), .Y(scan_out[{index}]));")
    else:
        lines.append(f" BUFx2_ASAP7_75t_R scan_out_buffer_{index} (.A({end}), .Y(scan_out[{index}]));")
head, tail = text.rsplit("endmodule", 1)
text = head + "\n".join(lines) + "\nendmodule" + tail
open(arguments.out_netlist, "w").write(text)

with open(arguments.out_chains, "w") as handle:
    for index, (domain, flops) in sorted(chains.items()):
        handle.write(f"chain {index} {domain} {len(flops)}\n")
        for flop in flops:
            handle.write(f"  {flop}\n")
print(" ".join(f"{domain} {len(groups[domain])}" for domain in groups),
      "flops; longest chain", max(len(flops) for _, flops in chains.values()))
