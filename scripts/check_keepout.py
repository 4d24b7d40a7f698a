"""No cell and no Metal1 to Metal4 shape of the flat layout may reach into the SoC's keep-out.

The box is computed from the top's outline settings as the floorplan computes it, and it must agree with the die
and the blockages in the top's DEF. Run with $PYTHON_EXE, which carries the klayout module.
"""

import argparse
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "context_top"
PARTITION = "context_partition"
OUTLINE_GRID = 3.36
SITE_WIDTH = 0.48
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: keep-out: {message}")


def stop(message):
    print(f"FAIL: keep-out: {message}")
    sys.exit(1)


def readable(path, what):
    if not path or not os.path.isfile(path):
        stop(f"{what} {path or '(not given)'} cannot be read")
    return path


# SETTINGS
def read_settings(path):
    settings = {}
    for line in open(readable(path, "settings")):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            value = re.sub(r"\$\((\w+)\)", lambda name: os.environ.get(name.group(1), ""), match.group(2))
            settings[match.group(1)] = value
    return settings


def lef_size(path, macro):
    text = open(readable(path, "LEF")).read()
    match = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not match:
        stop(f"no SIZE of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def top_plan(settings, partition_side, sram_width, sram_height):
    """Die size and keep-out box of the top, in microns, by the arithmetic of the floorplan's top_plan."""
    number = {}
    for name in ("TOP_CELL_AREA_UM2", "TOP_UTILIZATION", "TOP_ASPECT_RATIO", "TOP_MARGIN_UM", "SRAM_COUNT",
                 "KEEPOUT_SIZE_UM", "KEEPOUT_X_FRACTION", "KEEPOUT_Y_FRACTION"):
        if name not in settings:
            stop(f"setting {name} is missing")
        number[name] = float(settings[name])
    margin = number["TOP_MARGIN_UM"]
    ratio = number["TOP_ASPECT_RATIO"]
    contents = (number["TOP_CELL_AREA_UM2"] + number["SRAM_COUNT"] * sram_width * sram_height
                + 4 * partition_side * partition_side)
    core_area = contents / (number["TOP_UTILIZATION"] / 100.0)
    b = 2 * margin * (ratio + 1)
    height = (b + math.sqrt(b * b - 4 * ratio * (4 * margin * margin - core_area))) / (2 * ratio)
    height = snap_up(height, OUTLINE_GRID)
    width = round(ratio * height / OUTLINE_GRID) * OUTLINE_GRID
    half = number["KEEPOUT_SIZE_UM"] / 2.0
    x = number["KEEPOUT_X_FRACTION"] * width
    y = number["KEEPOUT_Y_FRACTION"] * height
    return width, height, (x - half, y - half, x + half, y + half)


# DEF
def read_def(path):
    """Units, die box and blockages (kind, box) of a DEF, boxes in microns."""
    text = open(readable(path, "DEF")).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        stop(f"no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())
    blockages = []
    section = re.search(r"\nBLOCKAGES\s+\d+\s*;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            kind = re.search(r"-\s+(PLACEMENT|LAYER\s+\S+)", entry)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if kind and rect:
                blockages.append((kind.group(1).split()[-1], tuple(int(value) / scale for value in rect.groups())))
    return scale, die_box, blockages


def same_box(a, b, tolerance):
    return all(abs(p - q) <= tolerance for p, q in zip(a, b))


# KIT LAYERS
def keepout_layers(tech_dir):
    """GDS layer and datatype pairs of Metal1 to Metal4, every purpose, from the kit's stream layer map."""
    path = readable(os.path.join(tech_dir, "sg13g2.map"), "layer map")
    pairs = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and fields[0] in KEEPOUT_LAYERS and fields[2].isdigit() and fields[3].isdigit():
            pairs.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    missing = [name for name in KEEPOUT_LAYERS if name not in pairs]
    if missing:
        stop(f"{path} names no layer numbers for {', '.join(missing)}")
    return pairs


def boundary_layer(tech_dir):
    """Layer and datatype of the cell boundary (prBoundary.boundary) from the kit's layer properties."""
    path = readable(os.path.join(tech_dir, "sg13g2.lyp"), "layer properties")
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if name.strip() == "prBoundary.boundary" and match:
            return int(match.group(1)), int(match.group(2))
    stop(f"{path} has no prBoundary.boundary layer")


# FLAT LAYOUT
def flat_layout(top_gds, partition_gds):
    layout = db.Layout()
    layout.read(readable(top_gds, "top GDS"))
    if not layout.has_cell(TOP):
        stop(f"{top_gds} has no cell {TOP}")
    # The top's stream may carry the partition as an empty or abstract cell: its content is replaced by the
    # partition's own layout.
    if layout.has_cell(PARTITION):
        layout.cell(PARTITION).clear()
    partition = db.Layout()
    partition.read(readable(partition_gds, "partition GDS"))
    if not partition.has_cell(PARTITION):
        stop(f"{partition_gds} has no cell {PARTITION}")
    if partition.dbu != layout.dbu:
        stop(f"database units differ: {layout.dbu} in the top, {partition.dbu} in the partition")
    layout.read(partition_gds)
    return layout


def check(layout, box_um, tech_dir):
    top = layout.cell(TOP)
    partition = layout.cell(PARTITION)
    if partition.is_empty():
        fail(f"{PARTITION} is empty after the merge")
    placed = sum(1 for inst in top.each_inst() if inst.cell_index == partition.cell_index())
    if placed != 4:
        fail(f"{TOP} holds {placed} instances of {PARTITION}, not 4")
    box = db.DBox(*box_um).to_itype(layout.dbu)
    keepout = db.Region(box)

    # METAL
    for name, pairs in sorted(keepout_layers(tech_dir).items()):
        found = db.Region()
        for layer, datatype in sorted(pairs):
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            found += db.Region(top.begin_shapes_rec_touching(index, box)) & keepout
        found.merge()
        if found.is_empty():
            print(f"keep-out: {name} ({', '.join(f'{l}/{d}' for l, d in sorted(pairs))}): nothing inside")
        else:
            first = found.bbox().to_dtype(layout.dbu)
            fail(f"{name}: {found.count()} shapes, {found.area() * layout.dbu ** 2:.3f} um2 inside the box, "
                 f"within {first}")

    # CELLS
    # Every instance inside the top or a partition counts, except the partitions themselves and via cells. A cell
    # is measured by its boundary where it has one, since its wells and rails reach past it.
    boundary = layout.find_layer(*boundary_layer(tech_dir))
    cells = 0
    examples = []
    iterator = top.begin_instances_rec_overlapping(box)
    iterator.max_depth = 1
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if cell.name != PARTITION and not cell.name.startswith("VIA_") and "_DEF_FILL" not in cell.name:
            extent = cell.bbox_per_layer(boundary) if boundary is not None else db.Box()
            if extent.empty():
                extent = cell.bbox()
            placed_box = (iterator.trans() * iterator.inst_trans()) * extent
            if placed_box.overlaps(box) and not (placed_box & box).empty() and (placed_box & box).area() > 0:
                cells += 1
                if len(examples) < 5:
                    examples.append(f"{cell.name} at {placed_box.to_dtype(layout.dbu)}")
        iterator.next()
    if cells:
        fail(f"{cells} cells inside the box: {'; '.join(examples)}")
    else:
        print("keep-out: no cell inside")


def keepout_box(arguments):
    settings = read_settings(arguments.settings)
    partition_scale, partition_die, _ = read_def(arguments.partition_def)
    partition_side = partition_die[2] - partition_die[0]
    if abs(partition_side - (partition_die[3] - partition_die[1])) > 1e-6:
        stop(f"the partition's die {partition_die} is not square")
    sram_lef = arguments.sram_lef or settings.get("SRAM_LEF", "")
    sram_width, sram_height = lef_size(sram_lef, os.path.splitext(os.path.basename(sram_lef))[0])
    width, height, box = top_plan(settings, partition_side, sram_width, sram_height)
    print(f"keep-out: partition {partition_side:.2f} um square, top die {width:.2f} x {height:.2f} um, "
          f"box ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")

    # DATABASE
    scale, die, blockages = read_def(arguments.top_def)
    if not same_box(die, (0.0, 0.0, width, height), 1.0 / scale):
        fail(f"the top's DEF die {die} differs from the computed {width:.2f} x {height:.2f} um")
    kinds = {kind for kind, blocked in blockages if same_box(blocked, box, 1.0 / scale)}
    for kind in ("PLACEMENT",) + KEEPOUT_LAYERS:
        if kind not in kinds:
            fail(f"the top's DEF has no {kind} blockage on the box")
    return box


def damage(layout, box_um, kind):
    """Draws one fault into the keep-out: a Metal2 shape in the top, a Metal4 shape in the partition or a buffer
    cell in the top."""
    dbu = layout.dbu
    centre = ((box_um[0] + box_um[2]) / 2, (box_um[1] + box_um[3]) / 2)
    if kind == "top_metal":
        layer = layout.layer(10, 0)
        layout.cell(TOP).shapes(layer).insert(db.DBox(centre[0] - 1, centre[1] - 0.1, centre[0] + 1, centre[1] + 0.1).to_itype(dbu))
    elif kind == "partition_metal":
        top = layout.cell(TOP)
        partition = layout.cell(PARTITION)
        instances = [inst for inst in top.each_inst() if inst.cell_index == partition.cell_index()]
        inside = [inst for inst in instances if inst.bbox().contains(db.DPoint(*centre).to_itype(dbu))]
        if not inside:
            stop("selftest: no partition covers the keep-out")
        local = inside[0].dcplx_trans.inverted() * db.DPoint(*centre)
        layer = layout.layer(50, 0)
        partition.shapes(layer).insert(db.DBox(local.x - 0.1, local.y - 1, local.x + 0.1, local.y + 1).to_itype(dbu))
    elif kind == "top_cell":
        if not layout.has_cell("sg13g2_buf_1"):
            stop("selftest: the layout has no sg13g2_buf_1")
        buffer = layout.cell("sg13g2_buf_1")
        origin = db.DPoint(centre[0], centre[1]).to_itype(dbu)
        layout.cell(TOP).insert(db.CellInstArray(buffer.cell_index(), db.Trans(origin.x, origin.y)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--settings", required=True, help="the top's outline settings (outline.mk)")
    parser.add_argument("--sram-lef", help="default: SRAM_LEF of the settings")
    parser.add_argument("--tech-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                           "ihp-sg13g2", "libs.tech", "klayout", "tech"))
    parser.add_argument("--selftest", action="store_true",
                        help="draw each fault into a copy of the flat layout; every copy must fail")
    arguments = parser.parse_args()

    box = keepout_box(arguments)
    if failures:
        stop("the box is not where the top's database has it")

    if not arguments.selftest:
        check(flat_layout(arguments.top_gds, arguments.partition_gds), box, arguments.tech_dir)
        if failures:
            print(f"keep-out: FAIL, {len(failures)} failures")
            sys.exit(1)
        print("keep-out: PASS")
        return

    # SELFTEST
    missed = []
    for kind in ("top_metal", "partition_metal", "top_cell"):
        failures.clear()
        layout = flat_layout(arguments.top_gds, arguments.partition_gds)
        damage(layout, box, kind)
        print(f"selftest {kind}:")
        check(layout, box, arguments.tech_dir)
        if not failures:
            missed.append(kind)
    if missed:
        print(f"keep-out selftest: FAIL, the check passed {', '.join(missed)}")
        sys.exit(1)
    print("keep-out selftest: the check failed on every damaged layout")


if __name__ == "__main__":
    main()
