"""Holds a placed database and the flow's settings to the floorplan and scan targets.

Run by 'make check-floorplan-partition' or 'make check-floorplan-top' through openroad -python, which passes the
flow's settings in the environment. CHECK_ODB names the placed database and CHECK_SYNTH_ODB the synthesized one.
"""

import math
import os
import re
import sys

import odb

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def setting(name):
    if name not in os.environ:
        fail(f"setting {name} is missing")
        return "0"
    return os.environ[name]


def load(path):
    database = odb.dbDatabase.create()
    if not os.path.exists(path) or odb.read_db(database, path) is None:
        print(f"FAIL: cannot read {path}")
        sys.exit(1)
    return database.getChip().getBlock()


def box_um(box, scale):
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, tolerance=0.001):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance and
            outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def cell_area(block, scale):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts()) / scale ** 2


def core_area(block, scale):
    core = box_um(block.getCoreArea(), scale)
    return (core[2] - core[0]) * (core[3] - core[1])


def scan_cell_area(block, scale):
    """Cell area of a synthesized netlist with every flop counted as its scan twin."""
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        twin = re.fullmatch(r"sg13g2_(dfrbpq?_[12])", master.getName())
        if twin:
            master = block.getDataBase().findMaster(f"sg13g2_s{twin.group(1)}") or master
        area += master.getWidth() * master.getHeight()
    return area / scale ** 2


# TOP OUTLINE
# The same plan as the flow's top_plan, written again here so that the two are compared.
def lef_size(path):
    with open(path) as lef:
        match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read())
    return float(match.group(1)), float(match.group(2))


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def top_plan(partition_side, top_cell_area):
    margin = float(setting("TOP_MARGIN_UM"))
    ratio = float(setting("TOP_ASPECT_RATIO"))
    sram_width, sram_height = lef_size(setting("SRAM_LEF"))
    contents = top_cell_area + int(setting("SRAM_COUNT")) * sram_width * sram_height + 4 * partition_side ** 2
    core_area = contents / (float(setting("TOP_UTILIZATION")) / 100)
    b = 2 * margin * (ratio + 1)
    height = (b + math.sqrt(b * b - 4 * ratio * (4 * margin * margin - core_area))) / (2 * ratio)
    height = snap_up(height, 3.36)
    width = round(ratio * height / 3.36) * 3.36
    channel = snap_up(float(setting("PARTITION_CHANNEL_UM")), 0.48)
    row_x = snap_down(margin + (width - 2 * margin - (4 * partition_side + 3 * channel)) / 2, 0.48)
    row_y = snap_up(margin + float(setting("PORT_BAND_UM")), 3.78)
    origins = [(row_x + k * (partition_side + channel), row_y) for k in range(4)]
    half = float(setting("KEEPOUT_SIZE_UM")) / 2
    centre = (float(setting("KEEPOUT_X_FRACTION")) * width, float(setting("KEEPOUT_Y_FRACTION")) * height)
    keepout = (centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half)
    return {"width": width, "height": height, "origins": origins, "keepout": keepout, "channel": channel}


# PINS
def port_bits(block, names):
    ordered = []
    for name in names:
        if block.findBTerm(name):
            ordered.append(name)
            continue
        bits = sorted((int(match.group(1)), bterm.getName()) for bterm in block.getBTerms()
                      if (match := re.fullmatch(re.escape(name) + r"\[(\d+)\]", bterm.getName())))
        if not bits:
            fail(f"port {name} is missing")
        ordered += [bit for _, bit in bits]
    return ordered


def pin_places(block, scale):
    places = {}
    die = box_um(block.getDieArea(), scale)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            fail(f"pin {bterm.getName()} is not placed")
            continue
        box = pins[0].getBoxes()[0]
        x0, y0, x1, y1 = box_um(box, scale)
        edge = ("south" if y0 <= die[1] else "north" if y1 >= die[3] else
                "west" if x0 <= die[0] else "east" if x1 >= die[2] else "inside")
        places[bterm.getName()] = (edge, (x0 + x1) / 2, (y0 + y1) / 2, box.getTechLayer().getName())
    return places


def check_edge(places, edge, expected, layers, along):
    on_edge = sorted((place[along], name) for name, place in places.items() if place[0] == edge)
    names = [name for _, name in on_edge]
    if sorted(names) != sorted(expected):
        missing = sorted(set(expected) - set(names))[:5]
        extra = sorted(set(names) - set(expected))[:5]
        fail(f"{edge} edge pins differ from the plan: missing {missing}, extra {extra}")
    elif names != expected:
        first = next(i for i, (a, b) in enumerate(zip(names, expected)) if a != b)
        fail(f"{edge} edge pins out of order at {names[first]} (expected {expected[first]})")
    wrong = [name for name in names if places[name][3] not in layers]
    if wrong:
        fail(f"{len(wrong)} {edge} pins are off {'/'.join(layers)}, such as {wrong[0]} on {places[wrong[0]][3]}")


PARTITION_SOUTH = ["eng_ctu_valid", "eng_ctu_ready", "eng_ctu_x0", "eng_ctu_size", "eng_ctu_standard",
                   "eng_ctu_pic_width", "eng_ctu_usable",
                   "eng_wb_valid", "eng_wb_ready", "eng_wb_bx", "eng_wb_by", "eng_wb_info"] + [
    f"eng_{stage}_{field}" for stage in ("parse", "pred", "filt")
    for field in ("req_valid", "req_ready", "req_bx", "req_by", "rsp_valid", "rsp_ready", "rsp_avail",
                  "rsp_left", "rsp_above", "rsp_above_right")]
PARTITION_NORTH = ["scan_in", "lb_rd_valid", "lb_rd_bank", "lb_rd_column", "lb_rd_credit", "lb_rsp_valid", "lb_rsp_column",
                   "lb_rsp_data", "clk", "rst_n", "test_mode", "scan_en",
                   "lb_wr_valid", "lb_wr_bank", "lb_wr_column", "lb_wr_data", "lb_wr_credit", "scan_out"]


# KEEP-OUT AND WINDOW
def check_clear(block, scale, region, what, hosts=()):
    """hosts are macros that carry their own window over the region, checked at their own level."""
    if not any(contains(box_um(blockage.getBBox(), scale), region) and not blockage.isSoft()
               for blockage in block.getBlockages()):
        fail(f"{what} {region} is not under a hard placement blockage")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
        if not any(obstruction.getBBox().getTechLayer() and
                   obstruction.getBBox().getTechLayer().getName() == layer and
                   contains(box_um(obstruction.getBBox(), scale), region)
                   for obstruction in block.getObstructions()):
            fail(f"{what} has no routing blockage on {layer}")
    rows = [row.getName() for row in block.getRows() if overlaps(box_um(row.getBBox(), scale), region)]
    if rows:
        fail(f"{len(rows)} rows reach into the {what}, such as {rows[0]}")
    cells = [inst.getName() for inst in block.getInsts()
             if inst.isPlaced() and inst.getName() not in hosts and overlaps(box_um(inst.getBBox(), scale), region)]
    if cells:
        fail(f"{len(cells)} cells lie in the {what}, such as {cells[0]}")
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layers = ([shape.getTechLayer()] if not shape.isVia() else
                          [shape.getTechVia().getBottomLayer(), shape.getTechVia().getTopLayer()]
                          if shape.getTechVia() else [])
                if any(layer and layer.getName() in ("Metal1", "Metal2", "Metal3", "Metal4") for layer in layers) \
                        and overlaps(box_um(shape, scale), region):
                    shapes += 1
        for wire_box in ([] if not net.getWire() else net.getWire().getGeometry()):
            layer = wire_box.getTechLayer()
            if layer and layer.getName() in ("Metal1", "Metal2", "Metal3", "Metal4") \
                    and overlaps(box_um(wire_box, scale), region):
                shapes += 1
    if shapes:
        fail(f"{shapes} Metal1 to Metal4 shapes lie in the {what}")


# SCAN CHAINS
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdfrbp")


def follow(net, passed):
    """The scan inputs and output ports that a net reaches, through buffers, lockup latches and partitions.
    The latches and partitions passed are added to passed."""
    reached, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        reached += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin, master = iterm.getInst(), iterm.getMTerm().getName(), iterm.getInst().getMaster().getName()
            if is_scan_flop(inst) and pin == "SCD":
                reached.append(("flop", inst))
            elif master.startswith("sg13g2_buf_"):
                pending.append(inst.findITerm("X").getNet())
            elif master.startswith("sg13g2_dllrq") and pin == "D":
                passed.append(inst.getName())
                pending.append(inst.findITerm("Q").getNet())
            elif master == "context_partition" and pin.startswith("scan_in["):
                passed.append(inst.getName())
                pending.append(inst.findITerm(pin.replace("scan_in", "scan_out")).getNet())
    return reached


def check_chains(block, count, in_port, out_port, not_last, expected_passes=()):
    flops = {inst.getName() for inst in block.getInsts() if is_scan_flop(inst)}
    chained = set()
    for chain in range(count):
        start = block.findBTerm(f"{in_port}[{chain}]")
        if start is None or start.getNet() is None:
            fail(f"chain {chain}: no port {in_port}[{chain}]")
            continue
        net, length, last, passed = start.getNet(), 0, None, []
        while True:
            reached = follow(net, passed)
            scan_loads = [item for item in reached if item[0] == "flop"]
            ports = [item[1] for item in reached if item[0] == "port"]
            if len(scan_loads) > 1:
                fail(f"chain {chain} forks after {length} flops")
                break
            if scan_loads:
                inst = scan_loads[0][1]
                if inst.getName() in chained:
                    fail(f"chain {chain} reaches {inst.getName()} a second time")
                    break
                chained.add(inst.getName())
                last, length = inst, length + 1
                net = inst.findITerm("Q").getNet()
                continue
            if f"{out_port}[{chain}]" not in ports:
                fail(f"chain {chain} ends after {length} flops without reaching {out_port}[{chain}]")
            break
        if last is not None and any(re.fullmatch(pattern, last.getName()) for pattern in not_last):
            fail(f"chain {chain} ends on a synchronizer's first stage {last.getName()}")
        kinds = [name.split("/")[0] if name.startswith("u_partition") else "latch" for name in passed]
        if expected_passes and kinds != list(expected_passes):
            fail(f"chain {chain} passes {kinds}, not {list(expected_passes)}")
        print(f"chain {chain}: {length} flops, then {len(passed)} latches and partitions")
    latches = [inst.getName() for inst in block.getInsts()
               if inst.getName() in chained and re.match(r"sg13g2_dl", inst.getMaster().getName())]
    if latches:
        fail(f"{len(latches)} latches in the chains")
    unchained = flops - chained
    if unchained:
        fail(f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[0]}")


# ROUTING LAYERS
def check_supply_layers(block, allowed, pin_layer):
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            fail(f"no supply net {name}")
            continue
        used = set()
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    used.add(shape.getTechLayer().getName())
        if used - set(allowed):
            fail(f"{name} has straps on {sorted(used - set(allowed))}, outside {allowed}")
        if pin_layer not in used:
            fail(f"{name} has no straps on {pin_layer}")
        bterm = block.findBTerm(name)
        if bterm is None or not any(box.getTechLayer() and box.getTechLayer().getName() == pin_layer
                                    for pin in bterm.getBPins() for box in pin.getBoxes()):
            fail(f"{name} has no block pin on {pin_layer}")


def check_signal_layers(block, top_layer):
    tech_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    allowed = set(tech_layers[:tech_layers.index(top_layer) + 1])
    high = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or not net.getWire():
            continue
        high += sum(1 for shape in net.getWire().getGeometry()
                    if shape.getTechLayer() and shape.getTechLayer().getType() == "ROUTING"
                    and shape.getTechLayer().getName() not in allowed)
    if high:
        fail(f"{high} signal wire shapes above {top_layer}")


def check_partition(block, synth_block, scale):
    die = box_um(block.getDieArea(), scale)
    side = die[2] - die[0]
    if abs(side - (die[3] - die[1])) > 1e-6:
        fail(f"die {side} x {die[3] - die[1]} um is not square")

    target = float(setting("CORE_UTILIZATION"))
    synthesized = 100 * scan_cell_area(synth_block, scale) / core_area(block, scale)
    placed = 100 * cell_area(block, scale) / core_area(block, scale)
    print(f"utilization {synthesized:.1f}% synthesized with scan flops, {placed:.1f}% placed, target {target}%")
    if abs(synthesized - target) > 1.0:
        fail(f"synthesized utilization {synthesized:.1f}% is not within 1 point of {target}%")
    if placed > float(setting("PLACED_UTILIZATION_LIMIT")):
        fail(f"placed utilization {placed:.1f}% is over {setting('PLACED_UTILIZATION_LIMIT')}%")

    plan = top_plan(side, float(setting("TOP_CELL_AREA_UM2")))
    origin = plan["origins"][int(setting("WINDOW_PARTITION"))]
    keepout = plan["keepout"]
    local = (keepout[0] - origin[0], keepout[1] - origin[1], keepout[2] - origin[0], keepout[3] - origin[1])
    windows = [box_um(blockage.getBBox(), scale) for blockage in block.getBlockages()]
    window = next((box for box in windows if contains(box, local)), None)
    if window is None:
        fail(f"no placement blockage covers the keep-out at {local} in partition coordinates")
    else:
        size = float(setting("WINDOW_SIZE_UM"))
        if window[2] - window[0] < size or window[3] - window[1] < size:
            fail(f"monitor window {window} is smaller than {size} um")
        print(f"monitor window {window} covers the keep-out at {tuple(round(v, 2) for v in local)}")
        check_clear(block, scale, window, "monitor window")

    places = pin_places(block, scale)
    check_edge(places, "south", port_bits(block, PARTITION_SOUTH), ("Metal2", "Metal4"), 1)
    check_edge(places, "north", port_bits(block, PARTITION_NORTH), ("Metal2", "Metal4"), 1)

    check_chains(block, int(setting("SCAN_CHAINS")), "scan_in", "scan_out", [])

    if setting("MAX_ROUTING_LAYER") != "Metal4":
        fail(f"partition signals route up to {setting('MAX_ROUTING_LAYER')}, not Metal4")
    check_signal_layers(block, "Metal4")
    check_supply_layers(block, ("Metal1", "Metal4", "Metal5"), "Metal5")


TOP_WEST = ["scan_in", "scan_en", "test_mode", "tck", "trst_n", "tap_tms", "tap_tdi", "tap_tdo", "tap_tdo_en",
            "clk", "rst_n", "pclk", "presetn", "apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata",
            "apb_prdata", "apb_pready", "apb_pslverr", "scan_out"]


def check_top(block, synth_block, scale):
    die = box_um(block.getDieArea(), scale)
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = float(setting("TOP_ASPECT_RATIO"))
    if abs(width / height - ratio) > 0.01:
        fail(f"die {width} x {height} um is not {ratio}:1")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "context_partition"),
                        key=lambda inst: inst.getName())
    srams = [inst for inst in macros if inst.getMaster().getName() != "context_partition"]
    top_cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in synth_block.getInsts() if not inst.getMaster().isBlock()) / scale ** 2
    top_cells += scan_cell_area(synth_block, scale) - cell_area(synth_block, scale)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / scale ** 2
    target = float(setting("TOP_UTILIZATION"))
    synthesized = 100 * (top_cells + macro_area) / core_area(block, scale)
    placed = 100 * cell_area(block, scale) / core_area(block, scale)
    print(f"utilization {synthesized:.1f}% synthesized with scan flops and macros, {placed:.1f}% placed, "
          f"target {target}%; top cells {top_cells:.0f} um2 against a plan of {setting('TOP_CELL_AREA_UM2')}")
    if abs(synthesized - target) > 1.0:
        fail(f"synthesized utilization {synthesized:.1f}% is not within 1 point of {target}%")
    if placed > float(setting("PLACED_UTILIZATION_LIMIT")):
        fail(f"placed utilization {placed:.1f}% is over {setting('PLACED_UTILIZATION_LIMIT')}%")

    # Partitions
    names = [inst.getName() for inst in partitions]
    if names != [f"u_partition{k}" for k in range(4)]:
        fail(f"partitions {names} are not u_partition0 to u_partition3")
        return
    side = partitions[0].getMaster().getWidth() / scale
    plan = top_plan(side, float(setting("TOP_CELL_AREA_UM2")))
    boxes = [box_um(inst.getBBox(), scale) for inst in partitions]
    for inst, box, origin in zip(partitions, boxes, plan["origins"]):
        if inst.getOrient() != "R0" or abs(box[0] - origin[0]) > 0.01 or abs(box[1] - origin[1]) > 0.01:
            fail(f"{inst.getName()} is at {box[:2]} {inst.getOrient()}, not at {origin} R0")
    for west, east in zip(boxes, boxes[1:]):
        if east[0] - west[2] > float(setting("PARTITION_CHANNEL_UM")) + 5 or east[0] <= west[2]:
            fail(f"channel of {east[0] - west[2]:.2f} um between partitions")
    core = box_um(block.getCoreArea(), scale)
    band = min(box[1] for box in boxes) - core[1]
    if band < float(setting("PORT_BAND_UM")):
        fail(f"band of rows under the partitions is {band:.2f} um")

    # Keep-out
    keepout = plan["keepout"]
    if not contains(boxes[int(setting("WINDOW_PARTITION"))], keepout):
        fail(f"keep-out {keepout} is not inside u_partition{setting('WINDOW_PARTITION')}")
    check_clear(block, scale, keepout, "keep-out", [f"u_partition{setting('WINDOW_PARTITION')}"])

    # SRAMs
    if len(srams) != int(setting("SRAM_COUNT")):
        fail(f"{len(srams)} SRAMs, not {setting('SRAM_COUNT')}")
    columns = {}
    for inst in srams:
        match = re.search(r"g_bank\\?\[(\d)\\?\].*g_strip\\?\[(\d)\\?\]", inst.getName())
        if not match:
            fail(f"SRAM {inst.getName()} has no bank and strip in its name")
            continue
        bank, strip = int(match.group(1)), int(match.group(2))
        columns.setdefault(bank, {})[strip] = inst
        box = box_um(inst.getBBox(), scale)
        centre = (box[0] + box[2]) / 2
        if not boxes[bank][0] <= centre <= boxes[bank][2]:
            fail(f"SRAM {inst.getName()} does not stand above u_partition{bank}")
        expected = {0: "R0", 1: "MX", 2: "R0"}[strip]
        if inst.getOrient() != expected:
            fail(f"SRAM {inst.getName()} is {inst.getOrient()}, not {expected}")
    for bank, strips in columns.items():
        if sorted(strips) != [0, 1, 2]:
            continue
        y = {strip: box_um(inst.getBBox(), scale) for strip, inst in strips.items()}
        if abs(y[1][1] - y[0][3]) > 0.01:
            fail(f"bank {bank}: strip 1 does not stand back to back on strip 0")
        if abs(y[2][1] - y[1][3] - 80.0) > 0.5:
            fail(f"bank {bank}: pin channel between strips 1 and 2 is {y[2][1] - y[1][3]:.2f} um")
        if core[3] - y[2][3] > 0.5:
            fail(f"bank {bank}: column ends {core[3] - y[2][3]:.2f} um below the core's north edge")

    # Pins
    places = pin_places(block, scale)
    south = []
    for k in range(4):
        south += port_bits(block, [f"eng{k}_" + name[4:] for name in PARTITION_SOUTH])
    check_edge(places, "south", south, ("Metal2", "Metal4"), 1)
    for name, place in places.items():
        match = re.match(r"eng(\d)_", name)
        if match and place[0] == "south" and not boxes[int(match.group(1))][0] <= place[1] <= boxes[int(match.group(1))][2]:
            fail(f"pin {name} is not under u_partition{match.group(1)}")
    check_edge(places, "west", port_bits(block, TOP_WEST), ("Metal3", "Metal5"), 2)

    check_chains(block, int(setting("SCAN_CHAINS")), "scan_in", "scan_out", [r".*first_stage.*"],
                 ["latch", "u_partition0", "latch", "u_partition1", "latch", "u_partition2", "latch", "u_partition3"])

    if setting("MAX_ROUTING_LAYER") != "Metal5":
        fail(f"top signals route up to {setting('MAX_ROUTING_LAYER')}, not Metal5")
    check_signal_layers(block, "Metal5")
    check_supply_layers(block, ("Metal1", "Metal5", "TopMetal1", "TopMetal2"), "TopMetal2")


block = load(setting("CHECK_ODB"))
synth_block = load(setting("CHECK_SYNTH_ODB"))
scale = block.getDbUnitsPerMicron()
level = setting("DESIGN_NAME")
if level == "context_partition":
    check_partition(block, synth_block, scale)
elif level == "context_top":
    check_top(block, synth_block, scale)
else:
    fail(f"no floorplan targets for {level}")

if failures:
    print(f"check_floorplan {level}: {len(failures)} failures")
    sys.exit(1)
print(f"check_floorplan {level}: clean")
