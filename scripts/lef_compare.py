#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"lef_compare: FAIL {message}")
    sys.exit(1)


def read_abstract(path, macro):
    """outline, pins in order with their use, direction and shapes, and the obstructions of one macro"""
    try:
        lines = [line.split() for line in open(path)]
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    abstract = {"size": None, "pins": [], "shapes": {}, "kinds": {}, "antenna": {}, "obstructions": []}
    inside = False
    pin = None
    section = None
    layer = None
    for words in lines:
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", macro]:
            break
        if words[0] == "SIZE":
            abstract["size"] = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            section = "pin"
            abstract["pins"].append(pin)
            abstract["shapes"][pin] = []
            abstract["kinds"][pin] = []
            abstract["antenna"][pin] = []
        elif words[0] == "OBS":
            section = "obs"
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = (layer, *words[1:5])
            if section == "pin":
                abstract["shapes"][pin].append(box)
            elif section == "obs":
                abstract["obstructions"].append(box)
        elif section == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE"):
            abstract["kinds"][pin].append(" ".join(words[:2]))
        elif section == "pin" and words[0].startswith("ANTENNA"):
            abstract["antenna"][pin].append(" ".join(words))
    if abstract["size"] is None or not abstract["pins"]:
        fail(f"{path} holds no macro {macro} with an outline and pins")
    return abstract


def new_outline(args, found, expected):
    faults = []
    size = tuple(float(value) for value in found["size"])
    if any(abs(a - float(b)) > 0.001 for a, b in zip(size, args.outline)):
        faults.append(f"outline {found['size']} against {tuple(args.outline)}")
    if found["pins"] != expected["pins"]:
        missing = [pin for pin in expected["pins"] if pin not in found["pins"]]
        extra = [pin for pin in found["pins"] if pin not in expected["pins"]]
        faults.append(f"pin order differs; missing {missing[:5]}, extra {extra[:5]}")
    kinds = [pin for pin in expected["pins"] if pin in found["kinds"] and found["kinds"][pin] != expected["kinds"][pin]]
    if kinds:
        faults.append(f"{len(kinds)} pins differ in direction or use, first {kinds[:5]}")
    taps = 0
    if args.taps:
        try:
            points = [line.split() for line in open(args.taps) if line.strip()]
        except OSError as error:
            fail(f"{args.taps} cannot be read: {error}")
        if not points:
            fail(f"{args.taps} lists no feed point")
        for words in points:
            if len(words) != 4:
                fail(f"unparsed feed point: {' '.join(words)}")
            net, layer, x, y = words[0], words[1], float(words[2]), float(words[3])
            covered = any(box[0] == layer and float(box[1]) <= x <= float(box[3]) and float(box[2]) <= y <= float(box[4])
                          for box in found["shapes"].get(net, []))
            if not covered:
                faults.append(f"no {layer} shape of {net} covers the feed point ({x:.2f}, {y:.2f})")
            taps += 1
    print(f"outline {found['size'][0]} x {found['size'][1]} um, {len(found['pins'])} pins, "
          f"{len(found['obstructions'])} obstruction boxes, {taps} feed points")
    for fault in faults:
        print(f"lef_compare: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {args.lef} has the outline {args.outline[0]} x {args.outline[1]} um, the ports of {args.reference} "
          f"in their order with their direction and use, and a supply shape on each of {taps} feed points")


def main():
    parser = argparse.ArgumentParser(description="an abstract against a reference: outline, pins in order, "
                                     "their shapes, the supply taps and the obstructions")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--outline", nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="a new outline: the pins keep the reference's order, direction and use, and their shapes, "
                             "the taps and the obstructions are not compared with it")
    parser.add_argument("--taps", help="with --outline, the feed points (NET LAYER X Y) that the supply pins must cover")
    args = parser.parse_args()

    found = read_abstract(args.lef, args.macro)
    expected = read_abstract(args.reference, args.macro)
    if args.outline:
        new_outline(args, found, expected)
        return
    faults = []
    if found["size"] != expected["size"]:
        faults.append(f"outline {found['size']} against {expected['size']}")
    if found["pins"] != expected["pins"]:
        missing = [pin for pin in expected["pins"] if pin not in found["pins"]]
        extra = [pin for pin in found["pins"] if pin not in expected["pins"]]
        faults.append(f"pin order differs; missing {missing[:5]}, extra {extra[:5]}")
    differing = [pin for pin in expected["pins"] if pin in found["shapes"]
                 and (sorted(found["shapes"][pin]) != sorted(expected["shapes"][pin])
                      or found["kinds"][pin] != expected["kinds"][pin])]
    if differing:
        faults.append(f"{len(differing)} pins differ in shape, layer, direction or use, first {differing[:5]}")
    if sorted(found["obstructions"]) != sorted(expected["obstructions"]):
        faults.append(f"obstructions differ: {len(found['obstructions'])} boxes against {len(expected['obstructions'])}")
    supplies = [pin for pin in expected["pins"] if "USE POWER" in expected["kinds"][pin] or "USE GROUND" in expected["kinds"][pin]]
    taps = sum(len(expected["shapes"][pin]) for pin in supplies)
    antenna = [pin for pin in expected["pins"] if pin in found["antenna"] and found["antenna"][pin] != expected["antenna"][pin]]

    print(f"outline {found['size'][0]} x {found['size'][1]} um, {len(found['pins'])} pins, "
          f"{len(found['obstructions'])} obstruction boxes")
    print(f"supply pins {' '.join(supplies)} with {taps} tap shapes")
    print(f"antenna figures differ on {len(antenna)} pins (not compared: they follow each netlist's wires)")
    for fault in faults:
        print(f"lef_compare: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {args.lef} keeps the outline, pins, pin order, taps and obstructions of {args.reference}")


if __name__ == "__main__":
    main()
