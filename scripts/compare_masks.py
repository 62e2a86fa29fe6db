#!/usr/bin/env python3
# Mask comparison of a metal revision with its base GDS

import argparse
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal revision may change. Every other layer must stay as it
# is: the base layers up to li1, via4, met5 and the marker layers.
METAL_LAYERS = ("mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4")


# Names of the layer and datatype pairs, from the kit's layer properties
def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names.setdefault((int(layer), int(datatype)), name.split(" - ")[0].strip())
    if not names:
        raise ValueError(f"{path}: no layers")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no such file")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != top_name:
        raise ValueError(f"{path}: top cells {', '.join(cell.name for cell in tops) or 'none'}, expected {top_name}")
    return layout


# Texts of one layer, flattened, as a count of (string, x, y)
def flat_texts(layout, index):
    texts = collections.Counter()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[text.string, text.x, text.y] += 1
        iterator.next()
    return texts


# Digest of each layer's texts over the hierarchy: every cell that holds texts
# of the layer, itself or below, with its own texts and the placements of those
# children, each sorted. Equal digests give equal flat texts, so only layers
# whose digests differ are flattened to count the changes.
def text_digests(layout):
    pairs = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
             for index in layout.layer_indexes()}
    own = {}
    for cell in layout.each_cell():
        for index in pairs:
            texts = sorted(f"{shape.text.string!r} {shape.text.trans}"
                           for shape in cell.shapes(index).each(db.Shapes.STexts))
            if texts:
                own[cell.cell_index(), index] = hashlib.sha256("\n".join(texts).encode()).hexdigest()
    holds = {}
    for cell_index in layout.each_cell_bottom_up():
        held = {index for index in pairs if (cell_index, index) in own}
        for child in layout.cell(cell_index).each_child_cell():
            held |= holds[child]
        holds[cell_index] = held

    # Hash the placements of the children that hold texts
    placements = {}
    for cell in layout.each_cell():
        if not holds[cell.cell_index()]:
            continue
        grouped = collections.defaultdict(list)
        for instance in cell.each_inst():
            if holds[instance.cell_index]:
                text = f"{instance.cplx_trans}"
                if instance.is_regular_array():
                    text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
                grouped[instance.cell_index].append(text)
        for child, texts in grouped.items():
            placements[cell.cell_index(), child] = hashlib.sha256("\n".join(sorted(texts)).encode()).hexdigest()

    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    digests = {}
    for index, pair in pairs.items():
        digest = hashlib.sha256()
        for cell_index in sorted((cell for cell in holds if index in holds[cell]), key=names.get):
            cell = layout.cell(cell_index)
            digest.update(f"cell {cell.name} {own.get((cell_index, index), '')}\n".encode())
            for child in sorted((child for child in cell.each_child_cell() if index in holds[child]), key=names.get):
                digest.update(f"child {names[child]} {placements[cell_index, child]}\n".encode())
        digests[pair] = digest.hexdigest()
    return digests


def main():
    parser = argparse.ArgumentParser(description="Compare the masks of two GDS files layer by layer.")
    parser.add_argument("base", help="GDS of the base layers, as released")
    parser.add_argument("revision", help="GDS of the metal revision")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--top", default="sylph_rpe", help="top cell of both")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    started = time.time()

    # Read both layouts
    try:
        names = layer_names(options.layers)
        print(f"Reading {options.base}", flush=True)
        base = read_layout(options.base, options.top)
        print(f"Reading {options.revision}", flush=True)
        revision = read_layout(options.revision, options.top)
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        print(f"FAIL read: {error}")
        print("FAIL masks: the comparison did not run")
        return 1
    if base.dbu != revision.dbu:
        print(f"FAIL read: database units {base.dbu} and {revision.dbu}")
        print("FAIL masks: the comparison did not run")
        return 1
    micron = base.dbu

    # Hash the texts of both
    print("Hashing the texts", flush=True)
    hashed_texts = [text_digests(base), text_digests(revision)]

    # Every layer and datatype pair of either file
    pairs = sorted({(info.layer, info.datatype) for layout in (base, revision)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    print(f"{len(pairs)} layer and datatype pairs, {time.time() - started:.0f} s", flush=True)

    # Compare each pair as the XOR of its merged, flattened polygons, worked out
    # cell by cell in the deep mode. Pin and marker datatypes are compared as
    # the drawing is and judged by their layer's name. Texts carry no mask
    # geometry, so they are compared apart, as strings at positions, and held
    # to the same rule as their layer, because a metal revision never relabels
    # a cell.
    store = db.DeepShapeStore()
    store.threads = options.threads
    failures = []
    changed = []
    for number, (layer, datatype) in enumerate(pairs, 1):
        name = names.get((layer, datatype), "unnamed")
        label = f"{layer}/{datatype} {name}"
        may_change = name.split(".")[0] in METAL_LAYERS
        print(f"Layer {label} ({number} of {len(pairs)})", flush=True)
        regions = []
        texts = []
        for layout in (base, revision):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                texts.append(db.Texts())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
                texts.append(db.Texts(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * micron * micron
        polygons = difference.count()
        text_changes = 0
        if hashed_texts[0].get((layer, datatype), "") != hashed_texts[1].get((layer, datatype), ""):
            flat = [collections.Counter() if layout.find_layer(layer, datatype) is None
                    else flat_texts(layout, layout.find_layer(layer, datatype)) for layout in (base, revision)]
            text_changes = sum(((flat[0] - flat[1]) + (flat[1] - flat[0])).values())

        # Judge the layer
        if polygons == 0 and text_changes == 0:
            status = "PASS"
            detail = f"unchanged, {regions[1].count()} shapes, {texts[1].count()} texts"
        else:
            status = "PASS" if may_change else "FAIL"
            detail = f"changed, XOR {area:.4f} um2 in {polygons} polygons, {text_changes} texts added or removed"
            detail += "" if may_change else ", on a layer that must not change"
            changed.append((label, area, polygons, text_changes, may_change))
        if status == "FAIL":
            failures.append(label)
        print(f"{status} {label}: {detail} ({time.time() - started:.0f} s)", flush=True)

    # List the changed layers
    print(f"Changed layers: {len(changed)}")
    for label, area, polygons, text_changes, may_change in changed:
        print(f"    {label:24s} {area:12.4f} um2 {polygons:8d} polygons {text_changes:6d} texts"
              f"  {'metal revision layer' if may_change else 'must not change'}")

    print(f"Run time {time.time() - started:.0f} s")
    if failures:
        print(f"FAIL masks: {len(failures)} layers that must not change differ ({', '.join(failures)})")
        return 1
    print(f"PASS masks: {len(pairs)} layer and datatype pairs compared, li1 and every layer below mcon, "
          f"via4 and met5 unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
