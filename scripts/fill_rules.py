#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys

# metal filler's least width in um: layout rules, section 5.18 (MFil.a1); the values file's
# MFil_a1 is another rule
FILLER_LEAST_WIDTH = 1.0


def fail(message):
    sys.exit(f"fill_rules: FAIL {message}")


parser = argparse.ArgumentParser(description="metal fill rules of the block for density_fill")
parser.add_argument("--platform-rules", required=True, help="the platform's fill rules (JSON)")
parser.add_argument("--kit-rules", required=True, help="the kit's DRC rule values (JSON)")
parser.add_argument("--kit-override", default=None, help="the kit's technology values over them (JSON)")
parser.add_argument("--layers", required=True, nargs="+", help="layers that the block fills, lowest first")
parser.add_argument("--out", required=True)
parser.add_argument("--spaces", required=True, help="each layer's space to other metal, a line each, for the layout scripts")
parser.add_argument("--space-to-fill", action="append", default=[], metavar="LAYER=UM",
                    help="a metal layer's space between fill shapes in place of the platform's, at least the kit's MFil.b")
args = parser.parse_args()


def read_json(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path}: no such file")
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, ValueError) as error:
        fail(f"{what} {path} unreadable: {error}")


platform = read_json(args.platform_rules, "platform fill rules")
kit = read_json(args.kit_rules, "kit rule values").get("drc_rules")
if not isinstance(kit, dict):
    fail(f"{args.kit_rules} has no drc_rules table")
if args.kit_override:
    kit.update(read_json(args.kit_override, "kit technology values").get("drc_rules", {}))


def kit_value(key):
    value = kit.get(key)
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        fail(f"the kit's rule value {key} is missing or not a positive number")
    return float(value)


platform_layers = platform.get("layers")
if not isinstance(platform_layers, dict) or "outline" not in platform:
    fail(f"{args.platform_rules} has no layers or outline table")

# metal layers keep the kit's filler space to other metal (MFil.c) in place of the platform's
# wider one, and gain narrow shapes that fit between routed tracks, as long as the platform
# shape's sides; TopMetal1 keeps the platform's rules as they are
metal_space = kit_value("MFil_c")
fill_spaces = {}
for item in args.space_to_fill:
    layer, _, value = item.partition("=")
    try:
        fill_spaces[layer] = float(value)
    except ValueError:
        fail(f"unparsed space to fill: {item}")
    if layer not in args.layers or not layer.startswith("Metal"):
        fail(f"space to fill on {layer}, which is not a metal layer that the block fills")
    if fill_spaces[layer] < kit_value("MFil_b"):
        fail(f"space to fill {fill_spaces[layer]} um on {layer} is under the kit's MFil.b, {kit_value('MFil_b')} um")

layers = {}
for name in args.layers:
    if name not in platform_layers:
        fail(f"layer {name} has no entry in {args.platform_rules}")
    entry = json.loads(json.dumps(platform_layers[name]))
    shapes = entry.get("non-opc")
    if not isinstance(shapes, dict) or not all(key in shapes for key in ("width", "height", "space_to_fill", "space_to_non_fill")):
        fail(f"layer {name} in {args.platform_rules} lacks a full non-opc entry")
    if name.startswith("Metal"):
        if FILLER_LEAST_WIDTH > kit_value("MFil_a2"):
            fail("the narrow filler is wider than the kit's largest (MFil_a2)")
        shapes["space_to_non_fill"] = metal_space
        shapes["space_to_fill"] = fill_spaces.get(name, shapes["space_to_fill"])
        lengths = sorted({max(shapes["width"][0], shapes["height"][0]), min(shapes["width"][0], shapes["height"][0])}, reverse=True)
        if lengths[-1] <= FILLER_LEAST_WIDTH:
            fail(f"layer {name}: the platform's shape is no wider than the narrow filler")
        shapes["width"] = list(shapes["width"]) + [FILLER_LEAST_WIDTH] * len(lengths)
        shapes["height"] = list(shapes["height"]) + lengths
    elif name == "TopMetal1":
        if shapes["space_to_non_fill"] < kit_value("TM1Fil_c"):
            fail("the platform's TopMetal1 filler space is under the kit's TM1Fil_c")
    else:
        fail(f"layer {name} is not a metal layer that the block fills")
    layers[name] = entry

with open(args.out, "w") as out:
    json.dump({"layers": layers, "outline": platform["outline"]}, out, indent=2)
    out.write("\n")
with open(args.spaces, "w") as out:
    for name, entry in layers.items():
        out.write(f"{name} {entry['non-opc']['space_to_non_fill']}\n")
for name, entry in layers.items():
    shapes = entry["non-opc"]
    print(f"{name}: widths {shapes['width']} heights {shapes['height']} um, "
          f"{shapes['space_to_fill']} um to fill, {shapes['space_to_non_fill']} um to other metal")
