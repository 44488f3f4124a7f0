#!/usr/bin/env python3
# ============================================================================
# gds_xor.py : layer XOR of two GDS files for a metal-only fix
# ============================================================================

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

SHOWN = 12


class CompareError(Exception):
    pass


# ---------------------------------------------------------------- layer classes
# Only wiring and cuts from mcon up to met4 may change. via4 and met5 carry
# the power grid and stay frozen with every layer below mcon.
def may_change(layer, datatype):
    if layer in (68, 69, 70):
        return True
    return (layer, datatype) in {(67, 44), (71, 20), (71, 16), (71, 5)}


def layer_names(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CompareError(f"layer properties {path}: {error.strerror}")
    names = {}
    for name, layer, datatype in re.findall(r"<name>\s*(\S+) - (\d+)/(\d+)\s*</name>", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CompareError(f"layer properties {path}: no layer names")
    return names


def layer_text(layer, names):
    return f"{names.get(layer, '-')} {layer[0]}/{layer[1]}"


# ---------------------------------------------------------------- reading
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path}: no cell {top_name}")
    return layout, top


def layer_indexes(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


def placements(layout, top):
    """Flat number of placements of every cell under the top cell."""
    count = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index]:
            for instance in layout.cell(index).each_inst():
                count[instance.cell_index] += count[index] * instance.size()
    return count


def flat_shapes(layout, count, index):
    return sum(layout.cell(cell).shapes(index).size() * times for cell, times in count.items() if times)


# ---------------------------------------------------------------- cells
# The router's via cells hold nothing but li1 to met5 shapes and no
# instances. The fix may place them anew, so they are judged by the layer
# XOR alone. Every other cell in the top cell, SRAM macros included, must
# keep its place and its definition.
def is_via_cell(layout, cell):
    if cell.child_instances():
        return False
    used = [layout.get_info(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
    return bool(used) and all(67 <= info.layer <= 72 for info in used)


def instance_key(instance):
    key = (instance.cell.name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def top_placements(layout, top):
    placed = Counter()
    vias = 0
    via_cells = {}
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in via_cells:
            via_cells[index] = is_via_cell(layout, layout.cell(index))
        if via_cells[index]:
            vias += instance.size()
        else:
            placed[instance_key(instance)] += 1
    return placed, vias, [index for index, via in via_cells.items() if via]


def layers_in(layout, cells):
    return {(info.layer, info.datatype) for index in layout.layer_indexes()
            for info in [layout.get_info(index)] if any(not cell.shapes(index).is_empty() for cell in cells)}


def frozen_cells(layout, placed):
    """Names of the placed cells and of every cell below them."""
    names = set()
    for name in {key[0] for key in placed}:
        cell = layout.cell(name)
        names.add(name)
        names.update(layout.cell(index).name for index in cell.called_cells())
    return names


def own_texts(cell, index):
    return Counter((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                   for shape in cell.shapes(index).each(db.Shapes.STexts))


def definition_differences(old, new, layers):
    """Layers and instances on which two definitions of one cell differ."""
    (old_layout, old_cell), (new_layout, new_cell) = old, new
    old_indexes, new_indexes = layer_indexes(old_layout), layer_indexes(new_layout)
    differing = []
    for layer in layers:
        old_shapes = old_cell.shapes(old_indexes[layer]) if layer in old_indexes else db.Shapes()
        new_shapes = new_cell.shapes(new_indexes[layer]) if layer in new_indexes else db.Shapes()
        if old_shapes.is_empty() and new_shapes.is_empty():
            continue
        polygons = db.Region(old_shapes) ^ db.Region(new_shapes)
        old_texts = own_texts(old_cell, old_indexes[layer]) if layer in old_indexes else Counter()
        new_texts = own_texts(new_cell, new_indexes[layer]) if layer in new_indexes else Counter()
        if not polygons.is_empty() or old_texts != new_texts:
            differing.append(layer)
    old_instances = Counter(instance_key(instance) for instance in old_cell.each_inst())
    new_instances = Counter(instance_key(instance) for instance in new_cell.each_inst())
    return differing, old_instances != new_instances


# ---------------------------------------------------------------- layer XOR
# Labels become small boxes that carry their string, so that a moved or
# renamed label differs and a label never merges into a polygon.
def has_labels(layout, index):
    return any(next(cell.shapes(index).each(db.Shapes.STexts), None) is not None
               for cell in layout.each_cell() if not cell.shapes(index).is_empty())


def label_region(layout, top, index, store):
    if index is None or not has_labels(layout, index):
        return None
    return db.Texts(top.begin_shapes_rec(index), store).polygons(1, "label")


def deep_region(layout, top, index, store):
    if index is None:
        return None
    region = db.Region(top.begin_shapes_rec(index), store)
    region.threads = 1
    return region


def layer_xor(old, new, layer, store):
    """Differing polygons and labels of one layer, flattened, with the XOR area."""
    result = {}
    regions = []
    labels = []
    for name, (layout, top, indexes, count) in (("old", old), ("new", new)):
        index = indexes.get(layer)
        result[name] = flat_shapes(layout, count, index) if index is not None else 0
        regions.append(deep_region(layout, top, index, store))
        labels.append(label_region(layout, top, index, store))

    # An absent layer counts as empty, and the XOR is then the other file's layer.
    present = [region for region in regions if region is not None]
    difference = present[0] ^ present[1] if len(present) == 2 else present[0].merged()
    result["xor"] = 0
    result["area"] = 0.0
    result["method"] = "XOR"
    if not difference.is_empty():
        result["xor"] = difference.count()
        result["area"] = difference.area() * old[0].dbu * old[0].dbu

    present = [region for region in labels if region is not None]
    same = db.Region.SamePropertiesConstraint
    if len(present) == 2:
        for first, second in ((0, 1), (1, 0)):
            moved = present[first].not_(present[second], same)
            result["xor"] += 0 if moved.is_empty() else moved.count()
    elif present:
        result["xor"] += present[0].count()
    return result


# ---------------------------------------------------------------- main
def compare(arguments, report):
    names = layer_names(arguments.layers)
    for path in (arguments.old, arguments.new):
        if not os.path.isfile(path):
            raise CompareError(f"{path}: no such file")
    old_layout, old_top = read_layout(arguments.old, arguments.top)
    new_layout, new_top = read_layout(arguments.new, arguments.top)
    if old_layout.dbu != new_layout.dbu:
        raise CompareError(f"database units {old_layout.dbu} and {new_layout.dbu} um differ")
    failures = []

    report.append(f"GDS XOR of {arguments.new} against {arguments.old}, top cell {arguments.top}")
    report.append("")

    # Top cells and placements
    old_tops = sorted(cell.name for cell in old_layout.top_cells())
    new_tops = sorted(cell.name for cell in new_layout.top_cells())
    if old_tops != new_tops:
        failures.append("top cells differ")
    old_placed, old_vias, old_via_cells = top_placements(old_layout, old_top)
    new_placed, new_vias, new_via_cells = top_placements(new_layout, new_top)
    if not old_placed:
        raise CompareError(f"{arguments.old}: {arguments.top} places no cell")
    missing = sorted((old_placed - new_placed).elements())
    extra = sorted((new_placed - old_placed).elements())
    if missing or extra:
        failures.append(f"placements differ ({len(missing)} missing, {len(extra)} added)")

    # Definitions of the placed cells
    old_frozen = frozen_cells(old_layout, old_placed)
    new_frozen = frozen_cells(new_layout, new_placed)
    layers = sorted(set(layer_indexes(old_layout)) | set(layer_indexes(new_layout)))
    changed_cells = []
    changed_layers = set()
    same_hierarchy = not (missing or extra)
    for name in sorted(old_frozen | new_frozen):
        old_cell, new_cell = old_layout.cell(name), new_layout.cell(name)
        if old_cell is None or new_cell is None:
            changed_cells.append(f"{name} (only in {'new' if old_cell is None else 'old'})")
            same_hierarchy = False
            continue
        differing, instances = definition_differences((old_layout, old_cell), (new_layout, new_cell), layers)
        changed_layers.update(differing)
        same_hierarchy &= not instances
        if differing or instances:
            parts = [layer_text(layer, names) for layer in differing] + (["instances"] if instances else [])
            changed_cells.append(f"{name} ({', '.join(parts)})")
    if changed_cells:
        failures.append(f"{len(changed_cells)} cell definition{'s differ' if len(changed_cells) > 1 else ' differs'}")

    # A layer that neither the top cell's own shapes nor a via cell carries
    # is made of placed cells alone. With their places and definitions equal
    # it is equal as well, so the XOR is left out there to save time.
    wired = (layers_in(old_layout, [old_top] + [old_layout.cell(index) for index in old_via_cells])
             | layers_in(new_layout, [new_top] + [new_layout.cell(index) for index in new_via_cells]))
    if not same_hierarchy or arguments.xor_all:
        wired = set(layers)
    wired |= changed_layers

    # Layer by layer
    store = db.DeepShapeStore()
    store.threads = 1
    old = (old_layout, old_top, layer_indexes(old_layout), placements(old_layout, old_top))
    new = (new_layout, new_top, layer_indexes(new_layout), placements(new_layout, new_top))
    if not any(flat_shapes(old_layout, old[3], index) for index in old[2].values()):
        raise CompareError(f"{arguments.old}: {arguments.top} holds no shapes")
    rows = []
    for layer in layers:
        if layer in wired:
            figures = layer_xor(old, new, layer, store)
        else:
            figures = {name: flat_shapes(layout, count, indexes[layer]) if layer in indexes else 0
                       for name, (layout, top, indexes, count) in (("old", old), ("new", new))}
            figures.update(xor=0, area=0.0, method="cells")
        frozen = not may_change(*layer)
        if figures["xor"] == 0:
            verdict = "equal"
        elif frozen:
            verdict = "FAIL"
        else:
            verdict = "changed"
        rows.append((layer, frozen, figures, verdict))
    frozen_changed = [layer_text(row[0], names) for row in rows if row[3] == "FAIL"]
    if frozen_changed:
        failures.insert(0, f"frozen layers changed: {', '.join(frozen_changed)}")

    # Report
    report.append(f"{'layer':<8} {'name':<20} {'class':<10} {'shapes old':>11} {'shapes new':>11} "
                  f"{'XOR shapes':>10} {'XOR um2':>12}  {'by':<5}  verdict")
    for layer, frozen, figures, verdict in rows:
        report.append(f"{layer[0]:>3}/{layer[1]:<4} {names.get(layer, '-'):<20} "
                      f"{'frozen' if frozen else 'may change':<10} {figures['old']:>11,} {figures['new']:>11,} "
                      f"{figures['xor']:>10,} {figures['area']:>12.3f}  {figures['method']:<5}  {verdict}")
    by_cells = sum(1 for row in rows if row[2]["method"] == "cells")
    report.append(f"{len(rows) - by_cells} layers compared by XOR, {by_cells} by their placed cells, "
                  "whose places and definitions on the layer are equal")
    report.append("")

    report.append(f"Top cells: {', '.join(new_tops)}" + ("" if old_tops == new_tops else f", old {', '.join(old_tops)}"))
    report.append(f"Placements: {sum(old_placed.values()):,} cells old, {sum(new_placed.values()):,} new, "
                  f"{len(missing)} missing, {len(extra)} added; via instances {old_vias:,} old, {new_vias:,} new")
    for label, keys in (("missing", missing), ("added", extra)):
        for key in keys[:SHOWN]:
            report.append(f"  {label:<8} {key[0]} {key[1]}")
        if len(keys) > SHOWN:
            report.append(f"  {label:<8} and {len(keys) - SHOWN} more")
    report.append(f"Cell definitions: {len(old_frozen | new_frozen)} placed cells and their subcells compared, "
                  f"{len(changed_cells)} differ")
    for text in changed_cells[:SHOWN]:
        report.append(f"  {text}")
    if len(changed_cells) > SHOWN:
        report.append(f"  and {len(changed_cells) - SHOWN} more")
    report.append("")

    changed = [row for row in rows if row[2]["xor"]]
    report.append(f"Changed masks: {len(changed)}")
    for layer, frozen, figures, verdict in changed:
        report.append(f"  {layer_text(layer, names):<24} {'frozen' if frozen else 'may change':<10} "
                      f"{figures['xor']:>8,} XOR shapes {figures['area']:>12.3f} um2 "
                      f"(shapes {figures['old']:,} to {figures['new']:,})")
    report.append("")

    frozen_count = sum(1 for row in rows if row[1])
    if failures:
        return f"gds_xor: FAIL {'; '.join(failures)}"
    masks = ", ".join(f"{layer_text(row[0], names)} ({row[2]['xor']:,})" for row in changed) or "none"
    return (f"gds_xor: PASS {frozen_count} frozen layers, {len(old_frozen)} cell definitions and "
            f"{sum(old_placed.values()):,} placements equal; changed masks: {masks}")


def main():
    parser = argparse.ArgumentParser(description="Layer XOR of a metal-only fix's GDS against its start")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="edrx")
    parser.add_argument("--report")
    parser.add_argument("--xor-all", action="store_true", help="XOR every layer, also those of placed cells alone")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                         "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
    arguments = parser.parse_args()

    start = time.time()
    report = []
    try:
        verdict = compare(arguments, report)
    except CompareError as error:
        verdict = f"gds_xor: FAIL, cannot compare: {error}"
    except Exception as error:
        verdict = f"gds_xor: FAIL, cannot compare: {type(error).__name__}: {error}"
    report.append(f"Compared in {time.time() - start:.0f} s")
    report.append(verdict)

    print("\n".join(report))
    if arguments.report:
        try:
            with open(arguments.report, "w") as target:
                target.write("\n".join(report) + "\n")
        except OSError as error:
            print(f"gds_xor: FAIL, cannot write {arguments.report}: {error.strerror}")
            sys.exit(1)
    sys.exit(0 if verdict.startswith("gds_xor: PASS") else 1)


if __name__ == "__main__":
    main()
