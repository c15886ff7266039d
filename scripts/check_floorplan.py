#!/usr/bin/env python3
import fnmatch
import json
import os
import re
import sys

import odb

TARGET_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
SLICE_DENSITY_MAX = 0.70
SLVT_SHARE_MAX = 0.32
CHAIN_LENGTH_MAX = 600
ESCAPED_SHARE_MAX = 0.01
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
PLAIN_FLOP_WITH_TWIN = re.compile(r"^DFF[HL]QNx[123]_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\d|INV)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def note(message):
    print(f"  {message}")


def rectangle_union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return [max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3])]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def slice_of(slices, name):
    # First match within the cell's domain, the domain's last slice taking the rest.
    domain = "PD_EST" if name.startswith("u_est/") else "PD_AON"
    own = [piece for piece in slices if piece["domain"] == domain]
    for piece in own:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in piece["patterns"]):
            return piece["name"]
    return own[-1]["name"]


def main():
    odb_file = os.environ["IQC_ODB"]
    plan = json.load(open(os.path.join(os.environ["RESULTS_DIR"], "iqc_floorplan.json")))
    halo = float(os.environ["IQC_MACRO_HALO"])

    if not os.path.isfile(odb_file):
        raise FileNotFoundError(odb_file)
    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_file) is None:
        raise RuntimeError(f"cannot read {odb_file}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    core = um(block.getCoreArea())
    insts = list(block.getInsts())
    cells = [i for i in insts if not i.getMaster().isBlock()
             and not i.getMaster().getName().startswith(PHYSICAL_ONLY)]
    macros = [i for i in insts if i.getMaster().isBlock()]
    print(f"check_floorplan: {odb_file}, {len(cells)} cells, {len(macros)} macros")

    # SETTINGS OF THE FLOW
    if abs(float(os.environ["IQC_UTILIZATION"]) - TARGET_UTILIZATION) > 1e-9:
        fail(f"IQC_UTILIZATION is {os.environ['IQC_UTILIZATION']}, not {TARGET_UTILIZATION}")
    for name, value in (("MACRO_ROWS_HALO_X", halo), ("MACRO_ROWS_HALO_Y", halo)):
        if abs(float(os.environ[name]) - value) > 1e-9:
            fail(f"{name} is {os.environ[name]}, not the macro halo {value}")
    if os.environ["MAX_ROUTING_LAYER"] != SIGNAL_LAYERS[-1]:
        fail(f"MAX_ROUTING_LAYER is {os.environ['MAX_ROUTING_LAYER']}, not {SIGNAL_LAYERS[-1]}")
    if os.environ["MIN_ROUTING_LAYER"] not in SIGNAL_LAYERS:
        fail(f"MIN_ROUTING_LAYER {os.environ['MIN_ROUTING_LAYER']} is not a signal layer")

    # KEEP-OUTS
    # Macros with their halos, the pin channels and the domain gap, each taken
    # from the database and clipped to the core.
    halos = [clip([b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo], core)
             for b in (um(m.getBBox()) for m in macros)]
    channels = [um(b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    gaps = [um(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    if len(gaps) != 1:
        fail(f"expected one hard blockage for the domain gap, found {len(gaps)}")
    if len(channels) != 4:
        fail(f"expected four macro channels, found {len(channels)}")
    keepouts = halos + channels + gaps
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - rectangle_union_area(keepouts)

    # UTILIZATION
    # The specification's figure is the scan-inserted cell area over the free
    # area. flow/region.tcl stores that area with the database at the
    # floorplan, after the scan swap, because repair later replaces buffers
    # of the netlist. The area of every cell now placed is reported beside it.
    def area_of(group):
        return sum(c.getMaster().getWidth() * c.getMaster().getHeight() for c in group) / dbu / dbu

    stored = odb.dbDoubleProperty.find(block, "iqc_scan_area_um2")
    if not stored:
        raise RuntimeError("the database has no scan-inserted area from flow/region.tcl")
    scan_area = stored.getValue()
    cell_area = area_of(cells)
    utilization = scan_area / free_area
    note(f"core {core_area:.1f} um2, keep-outs {core_area - free_area:.1f} um2, "
         f"free {free_area:.1f} um2")
    note(f"scan-inserted cells {scan_area:.1f} um2: utilization {100 * utilization:.2f}% "
         f"(plan {100 * plan['utilization_planned']:.2f}%)")
    note(f"cells now placed {cell_area:.1f} um2 in {len(cells)} cells: {100 * cell_area / free_area:.2f}%")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {100 * utilization:.2f}% is outside "
             f"{100 * TARGET_UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}%")

    # SLICES
    centres = {}
    for c in cells:
        box = c.getBBox()
        centres[c.getName()] = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    home = {c.getName(): slice_of(plan["slices"], c.getName()) for c in cells}
    for piece in plan["slices"]:
        box = piece["box"]
        blocked = rectangle_union_area([k for k in (clip(k, box) for k in keepouts) if k[0] < k[2] and k[1] < k[3]])
        slice_free = (box[2] - box[0]) * (box[3] - box[1]) - blocked
        placed = [c for c in cells if inside(centres[c.getName()], box)]
        area = sum(c.getMaster().getWidth() * c.getMaster().getHeight() for c in placed) / dbu / dbu
        density = area / slice_free if slice_free > 0 else float("inf")
        own = [c for c in cells if home[c.getName()] == piece["name"]]
        at_home = sum(1 for c in own if inside(centres[c.getName()], box))
        note(f"slice {piece['name']:9s} x {box[0]:7.2f} to {box[2]:7.2f}: density {100 * density:5.1f}%, "
             f"{at_home} of {len(own)} matching cells inside")
        if density > SLICE_DENSITY_MAX:
            fail(f"slice {piece['name']} density {100 * density:.1f}% exceeds {100 * SLICE_DENSITY_MAX:.0f}%")

    # KEEP-OUTS
    # No row may enter a halo or the gap, so the legalizer keeps cells out of
    # them. Once the placement is legal, no cell may lie there.
    for row in block.getRows():
        box = um(row.getBBox())
        for k in halos + gaps:
            if box[0] < k[2] - 1e-3 and k[0] < box[2] - 1e-3 and box[1] < k[3] - 1e-3 and k[1] < box[3] - 1e-3:
                fail(f"row {row.getName()} enters the keep-out {k}")
                break
    site_width = list(block.getRows())[0].getSite().getWidth()
    legal = all((c.getBBox().xMin() - block.getCoreArea().xMin()) % site_width == 0 for c in cells)
    in_keepouts = [c for c in cells if any(inside(centres[c.getName()], k) for k in halos + gaps)]
    note(f"placement {'legal' if legal else 'not legalized'}: {len(in_keepouts)} cells in halos or the gap")
    if legal:
        for c in in_keepouts[:20]:
            fail(f"cell {c.getName()} lies in a macro halo or the domain gap")

    # Each channel keeps room for five hold buffers on every input of both of
    # its macros, at the target utilization.
    ram = db.findMaster("fakeram7_256x32")
    hold_buffer = db.findMaster(os.environ["HOLD_BUF_CELL"].split()[0])
    inputs = sum(1 for t in ram.getMTerms() if t.getSigType() == "SIGNAL"
                 and t.getIoType() == "INPUT" and t.getName() != "clk")
    room = 2 * inputs * int(os.environ["IQC_HOLD_BUFFERS_PER_PIN"]) * \
        hold_buffer.getWidth() * hold_buffer.getHeight() / dbu / dbu / TARGET_UTILIZATION
    for k in channels:
        used = sum(c.getMaster().getWidth() * c.getMaster().getHeight() for c in cells
                   if inside(centres[c.getName()], k)) / dbu / dbu
        free = (k[2] - k[0]) * (k[3] - k[1]) - used
        note(f"channel x {k[0]:.2f} to {k[2]:.2f}: {used:.1f} um2 of cells, {free:.1f} um2 free, "
             f"{room:.1f} um2 needed for hold buffers")
        if free < room:
            fail(f"channel x {k[0]:.2f} to {k[2]:.2f} has {free:.1f} um2 free, less than {room:.1f} um2")

    # ESTIMATOR REGION
    region = block.findRegion("PD_EST")
    group = block.findGroup("PD_EST")
    if region is None or group is None:
        fail("the PD_EST region or group is missing")
    else:
        region_box = um(list(region.getBoundaries())[0])
        if abs(region_box[0] - plan["region"][0]) > 1e-3 or region_box[3] < core[3] - 1e-3 or region_box[1] > core[1]:
            fail(f"PD_EST region {region_box} differs from the plan {plan['region']} or misses the full height")
        if region.getRegionType() != "EXCLUSIVE":
            fail(f"PD_EST region is {region.getRegionType()}, not EXCLUSIVE")
        members = {i.getName() for i in group.getInsts()}
        outside_group = [c.getName() for c in cells if c.getName().startswith("u_est/")
                         and c.getName() not in members]
        for name in outside_group[:20]:
            fail(f"estimator cell {name} is not in PD_EST")
        escaped = [c.getName() for c in cells if not c.isFixed() and c.getName() in members
                   and not inside(centres[c.getName()], region_box)]
        intruders = [c.getName() for c in cells if not c.isFixed() and c.getName() not in members
                     and inside(centres[c.getName()], region_box)]
        note(f"{len(members)} cells in PD_EST, {len(escaped)} of them outside the region, "
             f"{len(intruders)} other cells inside it")
        # Cells that timing-driven global placement adds join PD_EST after it,
        # and only the legalizer moves them in.
        if legal or len(escaped) > ESCAPED_SHARE_MAX * len(members):
            for name in escaped[:20]:
                fail(f"PD_EST cell {name} lies outside the region")
        if legal:
            for name in intruders[:20]:
                fail(f"cell {name} lies inside the PD_EST region but is not in PD_EST")

        # Cells that the tools added after the floorplan (no iqc_netlist
        # mark): buffers of the trees, repair and ties. Each must be on the
        # supply of its domain, as every other cell.
        added = {"PD_EST": 0, "always-on": 0}
        wrong_supply = []
        for c in cells:
            est = c.getName() in members
            if odb.dbBoolProperty.find(c, "iqc_netlist") is None:
                added["PD_EST" if est else "always-on"] += 1
            power = c.findITerm("VDD")
            if power is None or power.getNet() is None:
                continue
            want = "VDD_EST" if est else "VDD"
            if power.getNet().getName() != want:
                wrong_supply.append((c.getName(), power.getNet().getName(), want))
        note(f"cells added by the tools: {added['PD_EST']} in PD_EST, {added['always-on']} always-on; "
             f"{len(wrong_supply)} cells on the wrong supply")
        for name, net, want in wrong_supply[:20]:
            fail(f"cell {name} is on {net}, not {want}")

        # ISOLATION
        # A net driven from PD_EST may reach the always-on domain only at the
        # clamps of u_iso. Any other always-on reader, a hold buffer in front
        # of a clamp for one, has a floating input while VDD_EST is off.
        def estimator_side(inst):
            if inst.getName() in members:
                return True
            if not inst.isFixed():
                return False
            box = um(inst.getBBox())
            return inside(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), region_box)

        crossing = 0
        unclamped = []
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            terms = list(net.getITerms())
            if not any(t.isOutputSignal() and estimator_side(t.getInst()) for t in terms):
                continue
            for t in terms:
                inst = t.getInst()
                if t.isOutputSignal() or estimator_side(inst):
                    continue
                if "u_iso/" in inst.getName() and "u_clamp" in inst.getName():
                    crossing += 1
                else:
                    unclamped.append((net.getName(), inst.getName(), inst.getMaster().getName()))
            for bterm in net.getBTerms():
                unclamped.append((net.getName(), f"port {bterm.getName()}", "port"))
        note(f"{crossing} clamp inputs read PD_EST nets, {len(unclamped)} other always-on readers")
        if crossing == 0:
            fail("no clamp reads a PD_EST net")
        for net, reader, master in unclamped[:20]:
            fail(f"{reader} ({master}) reads PD_EST net {net} without a clamp")

    # MACROS
    rows = list(block.getRows())
    site = rows[0].getSite()
    for m in macros:
        box = m.getBBox()
        if m.getOrient() not in ("R0", "MY"):
            fail(f"macro {m.getName()} is {m.getOrient()}, not R0 or MY")
        if (box.xMin() - block.getCoreArea().xMin()) % site.getWidth() or \
           (box.yMin() - block.getCoreArea().yMin()) % site.getHeight():
            fail(f"macro {m.getName()} is off the placement grid")
    history = sorted((m for m in macros if m.getMaster().getName() == "fakeram7_256x32"), key=lambda m: m.getBBox().xMin())
    for west, east in zip(history[0::2], history[1::2]):
        if (west.getOrient(), east.getOrient()) != ("MY", "R0"):
            fail(f"history pair {west.getName()}, {east.getName()} does not face its channel (MY, R0)")
        if west.getBBox().yMin() != block.getCoreArea().yMin() or east.getBBox().yMin() != block.getCoreArea().yMin():
            fail(f"history pair {west.getName()}, {east.getName()} is off the south edge")

    # PINS
    die = um(block.getDieArea())
    slices = {piece["name"]: piece["box"] for piece in plan["slices"]}
    sides = [("tx0_in_*", "N", "corr0"), ("tx1_in_*", "N", "corr1"),
             ("tx0_out_*", "S", "corr0"), ("tx1_out_*", "S", "corr1"), ("lb_*", "S", None), ("*", "W", None)]
    order = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins:
            fail(f"port {name} has no pin")
            continue
        shape = list(pins[0].getBoxes())[0]
        layer = shape.getTechLayer().getName()
        box = um(shape)
        edge = ("N" if abs(box[3] - die[3]) < 1e-3 else "S" if abs(box[1] - die[1]) < 1e-3
                else "W" if abs(box[0] - die[0]) < 1e-3 else "E" if abs(box[2] - die[2]) < 1e-3 else "inside")
        pattern, side, piece = next(s for s in sides if fnmatch.fnmatchcase(name, s[0]))
        if edge != side:
            fail(f"port {name} is on edge {edge}, not {side}")
        if layer not in SIGNAL_LAYERS:
            fail(f"port {name} is on {layer}, above the signal layers")
        if piece and not slices[piece][0] <= (box[0] + box[2]) / 2 <= slices[piece][2]:
            fail(f"port {name} is not over its corrector slice {piece}")
        bus = re.match(r"(.*)\[(\d+)\]$", name)
        if bus:
            order.setdefault((bus.group(1), edge), []).append((int(bus.group(2)), box))
    for (bus, edge), bits in order.items():
        axis = 0 if edge in ("N", "S") else 1
        positions = [b[1][axis] for b in sorted(bits, key=lambda bit: -bit[0])]
        if positions != sorted(positions):
            fail(f"bus {bus} is not in bit order along edge {edge}")

    # VT PLAN
    slvt = sum(1 for c in cells if c.getMaster().getName().endswith("_ASAP7_75t_SL"))
    note(f"SLVT {slvt} of {len(cells)} cells ({100 * slvt / len(cells):.1f}%)")
    if slvt > SLVT_SHARE_MAX * len(cells):
        fail(f"SLVT share {100 * slvt / len(cells):.1f}% exceeds {100 * SLVT_SHARE_MAX:.0f}%")

    # SCAN
    plain = [c.getName() for c in cells if PLAIN_FLOP_WITH_TWIN.match(c.getMaster().getName())]
    scan = [c for c in cells if c.getMaster().getName().startswith("SDF")]
    note(f"{len(scan)} scan flops, {len(plain)} plain flops with a scan twin")
    if plain:
        fail(f"{len(plain)} flops with a scan twin are not swapped, e.g. {plain[:5]}")
    if not scan:
        fail("no scan flops")
    check_chains(block, scan, group)

    # ROUTED SIGNALS
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                fail(f"net {net.getName()} is routed on {layer.getName()}")
                break


def clock_root(net, limit=64):
    # Follows a clock net back through buffers, inverters and clock gates to a port.
    for _ in range(limit):
        if net is None:
            return None
        if list(net.getBTerms()):
            return list(net.getBTerms())[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def data_source(net, limit=64):
    # The flop that drives a data net, through buffers and inverters.
    for _ in range(limit):
        if net is None or list(net.getBTerms()):
            return None
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.findITerm("CLK") is not None:
            return inst
        if not BUFFER.match(inst.getMaster().getName()):
            return None
        net = inst.findITerm("A").getNet()
    return None


def check_chains(block, scan, group):
    def unstitched(flop):
        net = flop.findITerm("SI").getNet()
        if net is None or net == flop.findITerm("QN").getNet():
            return True
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        return bool(drivers) and drivers[0].getInst().getMaster().getName().startswith("TIE")

    stitched = [f for f in scan if not unstitched(f)]
    if not stitched:
        note("scan chains are not stitched yet: SI reads the flop's own output or a tie")
        return
    previous = {}
    for flop in stitched:
        driver = data_source(flop.findITerm("SI").getNet())
        if driver is not None:
            previous[flop.getName()] = driver.getName()
    following = {driver: name for name, driver in previous.items()}
    flops = {f.getName(): f for f in scan}
    heads = [f.getName() for f in stitched if f.getName() not in previous]
    for head in heads:
        chain = [head]
        while chain[-1] in following and len(chain) <= len(scan):
            chain.append(following[chain[-1]])
        members = [flops[n] for n in chain if n in flops]
        domains = {f.getGroup() == group for f in members}
        clocks = {clock_root(f.findITerm("CLK").getNet()) for f in members}
        tail = members[-1]
        source = data_source(tail.findITerm("D").getNet())
        note(f"chain from {head}: {len(chain)} flops, clock {sorted(map(str, clocks))}")
        if len(chain) > CHAIN_LENGTH_MAX:
            fail(f"chain from {head} has {len(chain)} flops, more than {CHAIN_LENGTH_MAX}")
        if len(domains) > 1:
            fail(f"chain from {head} mixes power domains")
        if len(clocks) > 1:
            fail(f"chain from {head} mixes clocks {sorted(map(str, clocks))}")
        if source is not None and clock_root(source.findITerm("CLK").getNet()) not in clocks:
            fail(f"chain from {head} ends on {tail.getName()}, the first stage of a synchronizer")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL: check_floorplan could not run: {type(error).__name__}: {error}")
        sys.exit(2)
    if failures:
        print(f"CHECK FLOORPLAN: {len(failures)} failures")
        sys.exit(1)
    print("CHECK FLOORPLAN: clean")
