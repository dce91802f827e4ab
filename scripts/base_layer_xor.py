#!/usr/bin/env python3
# Base layer comparison of two GDS files

import argparse
import sys
import time

import klayout.db as db

# GDS layer numbers of the kit's metals and vias (sg13g2.map), left out with every datatype: drawing, pin, label, fill
# and obstruction. Every other layer, Cont included, is made by a base mask and must not change in a metal-only ECO.
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
    67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


def log(message):
    print(f"base_layer_xor: {message}", flush=True)


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def base_layers(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in METAL_LAYERS:
            layers[(info.layer, info.datatype)] = index
    return layers


def texts(layout, cell, index):
    found = set()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="XOR every base layer of two GDS files, flat, and fail on any difference")
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    arguments = parser.parse_args()
    started = time.time()

    # Read both layouts
    log(f"reading {arguments.reference} and {arguments.changed}")
    reference, reference_top = read(arguments.reference)
    changed, changed_top = read(arguments.changed)
    if abs(reference.dbu - changed.dbu) > 1e-9:
        log(f"FAIL: database units differ ({reference.dbu} and {changed.dbu})")
        return 1
    reference_layers = base_layers(reference)
    changed_layers = base_layers(changed)
    layers = sorted(set(reference_layers) | set(changed_layers))
    if not layers:
        log("FAIL: no base layer in either file")
        return 1
    log(f"read in {time.time() - started:.0f} s, top cells {reference_top.name} and {changed_top.name}, "
        f"{len(layers)} base layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")

    # XOR the polygons of every base layer in tiles, flat
    # A layer that one file lacks reads as empty there, so all its shapes count as differences.
    empty_reference = reference.layer()
    empty_changed = changed.layer()
    processor = db.TilingProcessor()
    processor.dbu = reference.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    outputs = {}
    for number, (layer, datatype) in enumerate(layers):
        processor.input(f"a{number}", reference, reference_top.cell_index(),
                        reference_layers.get((layer, datatype), empty_reference))
        processor.input(f"b{number}", changed, changed_top.cell_index(),
                        changed_layers.get((layer, datatype), empty_changed))
        outputs[(layer, datatype)] = db.Region()
        processor.output(f"x{number}", outputs[(layer, datatype)])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    log(f"XOR of {len(layers)} layers in {arguments.tile:.0f} um tiles on {arguments.threads} threads")
    processor.execute("base layer XOR")

    # Report each layer, texts included
    failed = 0
    for number, (layer, datatype) in enumerate(layers):
        differences = outputs[(layer, datatype)].count()
        reference_texts = texts(reference, reference_top, reference_layers[(layer, datatype)]) \
            if (layer, datatype) in reference_layers else set()
        changed_texts = texts(changed, changed_top, changed_layers[(layer, datatype)]) \
            if (layer, datatype) in changed_layers else set()
        text_differences = len(reference_texts ^ changed_texts)
        verdict = "differs" if differences or text_differences else "equal"
        log(f"layer {layer}/{datatype}: {differences} XOR polygons, {text_differences} texts differ, {verdict}")
        if differences or text_differences:
            failed += 1
            for polygon in list(outputs[(layer, datatype)].each())[:5]:
                box = polygon.bbox()
                log(f"  at ({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f}) to "
                    f"({box.right * reference.dbu:.3f}, {box.top * reference.dbu:.3f}) um")
    if failed:
        log(f"FAIL: {failed} of {len(layers)} base layers differ ({time.time() - started:.0f} s)")
        return 1
    log(f"PASS: {len(layers)} base layers equal ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
