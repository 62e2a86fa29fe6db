#!/usr/bin/env python3
# Start database digests of the 100 MHz grade

import argparse
import hashlib
import os
import sys
import time

import klayout.db as db

NETLISTS = ("synth/sylph_rpe.v", "views/sylph_rpe.v")
ROUTED_DEF = "flow/15_finish.def"
GDS = "views/sylph_rpe.gds"
DEF_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def file_digest(path):
    digest = hashlib.sha256()
    size = 0
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
            size += len(block)
    return digest.hexdigest(), f"{size} bytes"


# Split a DEF into its header and its sections, each with a digest
# Lines outside the sections (units, die area, rows, tracks) count as header.
def def_digests(path):
    digests = {"header": hashlib.sha256()}
    lines = {"header": 0}
    current = "header"
    with open(path, "rb") as handle:
        for line in handle:
            words = line.split()
            if current == "header" and words and words[0].decode() in DEF_SECTIONS:
                current = words[0].decode()
                if current in digests:
                    raise ValueError(f"{path}: section {current} appears twice")
                digests[current] = hashlib.sha256()
                lines[current] = 0
            digests[current].update(line)
            lines[current] += 1
            if current != "header" and words[:2] == [b"END", current.encode()]:
                current = "header"
    if current != "header":
        raise ValueError(f"{path}: section {current} has no END")
    return {name: (digest.hexdigest(), f"{lines[name]} lines") for name, digest in digests.items()}


# One line of text for each shape
def shape_text(shape):
    if shape.is_box():
        text = f"B {shape.box}"
    elif shape.is_path():
        text = f"P {shape.path}"
    elif shape.is_polygon() or shape.is_simple_polygon():
        text = f"G {shape.polygon}"
    elif shape.is_text():
        label = shape.text
        text = f"T {label.string!r} {label.trans} {label.size} {label.font} {label.halign} {label.valign}"
    else:
        text = f"O {shape}"
    return text + properties_text(shape)


# Properties (the net and instance names of the DEF) in a fixed order
def properties_text(item):
    if not item.prop_id:
        return ""
    return " " + repr(sorted(item.properties().items(), key=repr))


# Digest of each GDS layer over the whole hierarchy
# A layer's digest covers every cell that holds the layer, itself or below:
# the cell's own shapes on it with their properties, sorted, and the sorted
# placements of each child that holds it. Vias are cells placed in the top
# cell, so a moved or added via changes its layers' digests. Dates and the
# order of records in the file do not enter.
def gds_digests(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    layers = {index: f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
              for index in layout.layer_indexes()}
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    print(f"  {path}: top cell {tops[0].name}, {len(names)} cells, {len(layers)} layers", flush=True)

    # Hash each cell's own shapes, layer by layer
    own = {}
    for cell in layout.each_cell():
        for index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            texts = sorted(shape_text(shape) for shape in shapes.each())
            digest = hashlib.sha256("\n".join(texts).encode()).hexdigest()
            own[cell.cell_index(), index] = (digest, len(texts))

    # Hash each cell's placements of each child
    placements = {}
    for cell in layout.each_cell():
        grouped = {}
        for instance in cell.each_inst():
            text = f"{instance.cplx_trans}"
            if instance.is_regular_array():
                text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
            text += properties_text(instance)
            grouped.setdefault(instance.cell_index, []).append(text)
        for child, texts in grouped.items():
            digest = hashlib.sha256("\n".join(sorted(texts)).encode()).hexdigest()
            placements[cell.cell_index(), child] = (digest, len(texts))

    # Find the cells that hold each layer, bottom up
    holds = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        held = {layer for layer in layers if (index, layer) in own}
        for child in cell.each_child_cell():
            held |= holds[child]
        holds[index] = held

    digests = {"top": (hashlib.sha256(f"{tops[0].name} dbu {layout.dbu}".encode()).hexdigest(),
                       f"top cell {tops[0].name}, dbu {layout.dbu}")}
    for index, layer in sorted(layers.items(), key=lambda item: tuple(map(int, item[1].split("/")))):
        digest = hashlib.sha256()
        shapes = 0
        cells = 0
        for cell_index in sorted((cell for cell in holds if index in holds[cell]), key=names.get):
            cell = layout.cell(cell_index)
            cells += 1
            digest.update(f"cell {names[cell_index]}\n".encode())
            if (cell_index, index) in own:
                shape_digest, count = own[cell_index, index]
                digest.update(f"shapes {shape_digest}\n".encode())
                shapes += count
            for child in sorted((child for child in cell.each_child_cell() if index in holds[child]), key=names.get):
                digest.update(f"child {names[child]} {placements[cell_index, child][0]}\n".encode())
        digests[layer] = (digest.hexdigest(), f"{shapes} shapes, held by {cells} cells")
    return digests


# Every item of a grade's build folder, as (kind, path, item) -> (digest, note),
# and the files that could not be read
def build_digests(build):
    items = {}
    errors = []
    readers = [("netlist", path, lambda full: {"file": file_digest(full)}) for path in NETLISTS]
    readers.append(("def", ROUTED_DEF, def_digests))
    readers.append(("gds", GDS, gds_digests))
    for kind, path, reader in readers:
        print(f"Reading {kind} {path}", flush=True)
        try:
            for name, value in reader(os.path.join(build, path)).items():
                items[kind, path, name] = value
        except (OSError, ValueError, RuntimeError) as error:
            errors.append(f"{kind} {path}: {error}")
    return items, errors


def read_digests(path):
    items = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(maxsplit=4)
            if len(words) < 4 or len(words[3]) != 64:
                raise ValueError(f"{path}:{number}: unparsable line")
            items[tuple(words[:3])] = (words[3], words[4].strip() if len(words) > 4 else "")
    if not items:
        raise ValueError(f"{path}: no digests")
    return items


def write(options):
    items, errors = build_digests(options.build)
    if errors:
        raise ValueError("; ".join(errors))
    with open(options.digests, "w") as handle:
        handle.write(f"# Generated by scripts/grade_digests.py: {options.comment}\n")
        handle.write("# kind path item sha256 note\n")
        for (kind, path, item), (digest, note) in items.items():
            handle.write(f"{kind} {path} {item} {digest} {note}\n")
    print(f"Wrote {len(items)} digests to {options.digests}")
    return 0


def compare(options):
    expected = read_digests(options.digests)
    print(f"Comparing {options.build} with {len(expected)} digests of {options.digests}", flush=True)
    actual, errors = build_digests(options.build)

    # Report unreadable files, then every item
    failures = 0
    for error in errors:
        failures += 1
        print(f"FAIL read {error}")
    for key in list(expected) + [key for key in actual if key not in expected]:
        label = " ".join(key)
        if key not in actual:
            status, detail = "FAIL", f"missing in the build, expected {expected[key][1]}"
        elif key not in expected:
            status, detail = "FAIL", f"not in the digests: {actual[key][1]}"
        elif actual[key][0] != expected[key][0]:
            status, detail = "FAIL", f"different: {actual[key][1]}, expected {expected[key][1]}"
        else:
            status, detail = "PASS", f"same: {actual[key][1]}"
        failures += status == "FAIL"
        print(f"{status} {label}: {detail}")

    if failures:
        print(f"FAIL start database: {failures} failures against the {len(expected)} items of {options.digests}")
        return 1
    print(f"PASS start database: {len(expected)} items equal to {options.digests}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digests of the 100 MHz grade's netlists, routed DEF and GDS.")
    parser.add_argument("mode", choices=("write", "compare"))
    parser.add_argument("build", help="the grade's build folder")
    parser.add_argument("digests", help="digest file")
    parser.add_argument("--comment", default="", help="how the digests were made, for the first line")
    options = parser.parse_args()
    started = time.time()
    try:
        status = write(options) if options.mode == "write" else compare(options)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL {options.mode}: {error}")
        status = 1
    print(f"Run time {time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
