#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


def fail(message):
    print(f"chip_layers: FAIL {message}")
    sys.exit(1)


def kit_layers(layer_properties, names):
    """every layer and purpose of the kit whose name is one of the names given"""
    found = {}
    root = ElementTree.parse(layer_properties).getroot()
    for properties in root.iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if "." not in name or not match:
            continue
        layer, purpose = name.split(".", 1)
        if layer in names:
            found[(int(match.group(1)), int(match.group(2)))] = name
    for layer in names:
        if not any(name.split(".", 1)[0] == layer for name in found.values()):
            fail(f"the kit's layer properties {layer_properties} name no {layer}")
    return found


def main():
    parser = argparse.ArgumentParser(description="shapes of the block on layers that belong to the chip")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--layers", nargs="+", required=True, help="layer names, every purpose of each is checked")
    args = parser.parse_args()

    layers = kit_layers(args.layer_properties, set(args.layers))
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} cannot be read: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    if top.bbox().empty():
        fail(f"cell {args.top} of {args.gds} is empty")

    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layers.get((info.layer, info.datatype))
        if name is None:
            continue
        count = 0
        first = None
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if first is None:
                first = (iterator.cell().name, iterator.shape().bbox().transformed(iterator.trans()))
            count += 1
            iterator.next()
        if count:
            cell, box = first
            print(f"{name} ({info.layer}/{info.datatype}): {count} shapes, the first in {cell} at {box}")
            shapes += count
    print(f"checked {len(layers)} layer purposes of {', '.join(sorted(args.layers))} in {args.top}")
    if shapes:
        fail(f"{args.top} holds {shapes} shapes on layers that belong to the chip")
    print(f"PASS {args.top} holds no shape on {', '.join(sorted(args.layers))}")


if __name__ == "__main__":
    main()
