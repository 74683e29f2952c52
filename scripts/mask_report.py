#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

MAX_THREADS = 4
TILE_UM = 250.0

# purposes of the kit that make up a mask, as its density deck joins them, and the slits cut out of it
MASK_PURPOSES = ("drawing", "filler", "mask")
CUT_PURPOSES = ("slit",)

# purposes that annotate a mask layer but are never written to the reticle
OTHER_PURPOSES = ("pin", "label", "text", "net", "boundary", "nofill", "res", "noqrc")

# kit layers that only mark or name things for the tools and make no mask
MARKER_LAYERS = ("TEXT", "prBoundary", "DigiBnd", "DigiSub", "SRAM", "Recog", "RES", "NoRCX", "NoMetFiller",
                 "NoDRC", "Substrate", "EdgeSeal")


def fail(message):
    print(f"mask_report: FAIL {message}")
    sys.exit(1)


def kit_layers(layer_properties):
    """(layer, datatype) -> (layer name, purpose) from the kit's layer properties"""
    try:
        root = ElementTree.parse(layer_properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"the kit's layer properties {layer_properties} cannot be read: {error}")
    pairs = {}
    for properties in root.iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = (properties.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not match or "." not in name:
            continue
        pairs[(int(match.group(1)), int(match.group(2)))] = tuple(name.split(".", 1))
    for needed in ("Metal1", "Via1", "TopMetal1"):
        if not any(layer == needed and purpose == "drawing" for layer, purpose in pairs.values()):
            fail(f"the kit's layer properties {layer_properties} have no {needed}.drawing")
    return pairs


def classify(layer, purpose):
    if layer in MARKER_LAYERS:
        return "marker", "add"
    if purpose in MASK_PURPOSES:
        return "mask", "add"
    if purpose in CUT_PURPOSES:
        return "mask", "cut"
    if purpose in OTHER_PURPOSES:
        return "other", "add"
    return None, None


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"GDS {path}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"GDS {path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        names = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"GDS {path} has no cell {top_name} (top cells: {names})")
    if top.bbox().empty():
        fail(f"cell {top_name} of {path} is empty")

    # a cell without layout would drop its shapes from both sides and hide a change
    ghosts = [cell.name for cell in top.each_child_cell() if layout.cell(cell).is_ghost_cell()]
    if ghosts:
        fail(f"GDS {path} references {len(ghosts)} cells without layout, the first {ghosts[0]}")
    return layout, top


class Total(kdb.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


def same_shapes(old_layout, old_cell, new_layout, new_cell, pair):
    """whether a cell holds the same shapes and labels of its own on one layer/datatype in both files"""
    old_shapes = old_cell.shapes(old_layout.layer(*pair))
    new_shapes = new_cell.shapes(new_layout.layer(*pair))
    if old_shapes.size() != new_shapes.size():
        return False
    if not (kdb.Region(old_shapes) ^ kdb.Region(new_shapes)).is_empty():
        return False
    old_texts = sorted((text.string, text.x, text.y) for text in kdb.Texts(old_shapes).each())
    return old_texts == sorted((text.string, text.x, text.y) for text in kdb.Texts(new_shapes).each())


def instance_counts(layout, top):
    counts = {}
    for instance in top.each_inst():
        key = instance_key(layout, instance)
        counts[key] = counts.get(key, 0) + 1
    return counts


def instance_key(layout, instance):
    array = instance.cell_inst
    shape = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else ()
    return (layout.cell(instance.cell_index).name, str(instance.cplx_trans), *shape)


def split_top(layout, top, common):
    """two new top cells: the common instances, and the top cell's own shapes with every other instance"""
    left = dict(common)
    common_cell = layout.create_cell(f"{top.name}_common")
    own_cell = layout.create_cell(f"{top.name}_own")
    own_cell.copy_shapes(top)
    for instance in top.each_inst():
        key = instance_key(layout, instance)
        if left.get(key, 0) > 0:
            left[key] -= 1
            common_cell.insert(instance.cell_inst)
        else:
            own_cell.insert(instance.cell_inst)
    return common_cell, own_cell


def main():
    parser = argparse.ArgumentParser(description="mask by mask comparison of two GDS files, flattened from their top cells")
    parser.add_argument("old", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the revised layout")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--layer-properties", default=None,
                        help="the kit's KLayout layer properties (default: sg13g2.lyp under $PDK_ROOT)")
    parser.add_argument("--allowed", nargs="*", default=None, metavar="MASK", help="masks that may change")
    parser.add_argument("--old-label", default=None)
    parser.add_argument("--new-label", default=None)
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--out", required=True, help="reStructuredText table, written with a .tsv beside it")
    args = parser.parse_args()
    threads = max(1, min(args.threads, MAX_THREADS))
    old_label = args.old_label or args.old
    new_label = args.new_label or args.new
    started = time.time()

    # kit layers
    if args.layer_properties is None:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set and no --layer-properties file was given")
        args.layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    kit = kit_layers(args.layer_properties)
    mask_names = {layer for (layer, purpose) in kit.values() if classify(layer, purpose)[0] == "mask"}
    unknown = sorted(set(args.allowed or []) - mask_names)
    if unknown:
        fail(f"--allowed names {', '.join(unknown)}, which the kit has no mask of")

    # both layouts
    layouts = [read_layout(args.old, args.top), read_layout(args.new, args.top)]
    if layouts[0][0].dbu != layouts[1][0].dbu:
        fail(f"the database units differ: {layouts[0][0].dbu} um against {layouts[1][0].dbu} um")
    dbu = layouts[0][0].dbu

    # every layer/datatype of either file into its group
    groups = {}
    for (layout, top), path in zip(layouts, (args.old, args.new)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pair = (info.layer, info.datatype)
            if pair not in kit:
                fail(f"GDS {path} holds layer {info.layer}/{info.datatype}, which is in no layer of the kit")
            layer, purpose = kit[pair]
            kind, role = classify(layer, purpose)
            if kind is None:
                fail(f"GDS {path} holds {layer}.{purpose} ({info.layer}/{info.datatype}), "
                     f"which is neither mask data nor a known pin, label or marker purpose")
            key = (kind, layer) if kind == "mask" else (kind, f"{layer}.{purpose}")
            groups.setdefault(key, {})[pair] = role

    # make every pair exist in both layouts, empty where it is missing
    for layout, _ in layouts:
        for members in groups.values():
            for number, datatype in members:
                layout.layer(number, datatype)
    pairs = sorted({pair for members in groups.values() for pair in members})

    # instances placed alike in both files, of cells alike through their hierarchy, are common to both
    alike = {}

    def cells_alike(name):
        if name not in alike:
            cells = [layout.cell(name) for layout, _ in layouts]
            alike[name] = False
            if all(cell is not None for cell in cells):
                children = [instance_counts(layout, cell) for (layout, _), cell in zip(layouts, cells)]
                alike[name] = children[0] == children[1] and all(cells_alike(key[0]) for key in children[0]) \
                    and all(same_shapes(layouts[0][0], cells[0], layouts[1][0], cells[1], pair) for pair in pairs)
        return alike[name]

    placed = [instance_counts(layout, top) for layout, top in layouts]
    common = {key: min(count, placed[1][key]) for key, count in placed[0].items()
              if key in placed[1] and cells_alike(key[0])}
    parts = [split_top(layout, top, common) for layout, top in layouts]
    print(f"{sum(common.values())} of {sum(placed[0].values())} instances of {args.top} are common to both files "
          f"after {time.time() - started:.1f} s")

    # changed shapes, looked for in tiles only where the parts outside the common instances differ
    processor = kdb.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    results = {}
    statements = []
    texts = []

    def operand(name, layout, cell, number, datatype, labels):
        shapes = cell.begin_shapes_rec(layout.layer(number, datatype))
        processor.input(name, shapes)
        if not labels:
            return name

        # labels take part by their positions, as 2 dbu squares
        texts.append(kdb.Texts(shapes))
        processor.input(f"{name}_texts", texts[-1])
        return f"({name} + {name}_texts.polygons(1))"

    for position, key in enumerate(sorted(groups)):
        members = sorted(groups[key].items())
        labels = key[0] != "mask"
        terms = {}
        for role in ("add", "cut"):
            for part in ("common", "old", "new"):
                layout, cell = (layouts[0][0], parts[0][0]) if part == "common" else \
                    (layouts[0][0], parts[0][1]) if part == "old" else (layouts[1][0], parts[1][1])
                names = [operand(f"{part}_{role}{position}_{number}_{datatype}", layout, cell, number, datatype, labels)
                         for (number, datatype), member_role in members if member_role == role]
                terms[(part, role)] = "(" + " + ".join(names) + ")" if names else None
        difference = f"({terms[('old', 'add')]} ^ {terms[('new', 'add')]})"
        old_full = f"({terms[('common', 'add')]} + {terms[('old', 'add')]})"
        new_full = f"({terms[('common', 'add')]} + {terms[('new', 'add')]})"
        if terms[("old", "cut")]:
            difference += f" + ({terms[('old', 'cut')]} ^ {terms[('new', 'cut')]})"
            old_full += f" - ({terms[('common', 'cut')]} + {terms[('old', 'cut')]})"
            new_full += f" - ({terms[('common', 'cut')]} + {terms[('new', 'cut')]})"
        changed, old_area, old_part, new_part = kdb.Region(), Total(), Total(), Total()
        for name, receiver in (("changed", changed), ("old_area", old_area), ("old_part", old_part),
                               ("new_part", new_part)):
            processor.output(f"{name}{position}", receiver)

        # the new file's area is the old one's, with the parts where they differ exchanged
        statements.append(f"var old{position} = {old_full}; var new{position} = {new_full};"
                          f" var difference{position} = {difference};"
                          f" _output(old_area{position}, old{position}.area(_tile.bbox));"
                          f" var window{position} = difference{position}.is_empty ? difference{position} :"
                          f" difference{position} & _tile;"
                          f" var old_in{position} = old{position} & window{position};"
                          f" var new_in{position} = new{position} & window{position};"
                          f" _output(old_part{position}, old_in{position}.area);"
                          f" _output(new_part{position}, new_in{position}.area);"
                          f" _output(changed{position}, old_in{position} ^ new_in{position}, false);")
        results[key] = (changed, old_area, old_part, new_part)
    processor.queue("\n".join(statements))
    try:
        processor.execute("mask comparison")
    except RuntimeError as error:
        fail(f"the tiled comparison stopped: {error}")

    # figures per group
    rows = []
    for key in sorted(groups, key=lambda key: (("mask", "other", "marker").index(key[0]), key[1])):
        changed, old_area, old_part, new_part = results[key]
        merged = changed.merged()
        pairs = ", ".join(f"{number}/{datatype}" + (" cut" if role == "cut" else "")
                          for (number, datatype), role in sorted(groups[key].items()))
        rows.append(dict(kind=key[0], name=key[1], pairs=pairs,
                         old=old_area.value * dbu * dbu,
                         new=(old_area.value - old_part.value + new_part.value) * dbu * dbu,
                         changed=merged.area() * dbu * dbu, regions=merged.count()))
    seconds = time.time() - started

    masks = [row for row in rows if row["kind"] == "mask"]
    changed_masks = [row["name"] for row in masks if row["regions"]]
    for row in masks:
        drawn = any(not top.begin_shapes_rec(layout.layer(number, datatype)).at_end()
                    for layout, top in layouts for (number, datatype), role in groups[("mask", row["name"])].items()
                    if role == "add")
        if drawn and row["old"] == 0 and row["new"] == 0:
            fail(f"mask {row['name']} has shapes under {args.top} but no area in either file")

    # tables
    header = ["kind", "name", "layers", "old_um2", "new_um2", "changed_um2", "changed_regions"]
    tsv_path = os.path.splitext(args.out)[0] + ".tsv"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(tsv_path, "w") as tsv:
        tsv.write("\t".join(header) + "\n")
        for row in rows:
            tsv.write(f"{row['kind']}\t{row['name']}\t{row['pairs']}\t{row['old']:.4f}\t{row['new']:.4f}"
                      f"\t{row['changed']:.4f}\t{row['regions']}\n")

    def table(selected, title):
        lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
                 "   * - layer", "     - GDS layers", "     - old area (um²)", "     - new area (um²)",
                 "     - changed area (um²)", "     - changed regions"]
        for row in selected:
            lines += [f"   * - {row['name']}", f"     - {row['pairs']}", f"     - {row['old']:.3f}",
                      f"     - {row['new']:.3f}", f"     - {row['changed']:.3f}", f"     - {row['regions']}"]
        return lines + [""]

    title = f"Masks of {new_label} against {old_label}"
    text = [title, "=" * len(title), "",
            f"Both files are flattened from cell ``{args.top}``.",
            f"Instances placed alike in both files, of cells alike in both, are common ({sum(common.values())} of "
            f"{sum(placed[0].values())}), and the rest is compared shape by shape in tiles of {TILE_UM:.0f} um "
            f"with {threads} threads, which took {seconds:.0f} s.",
            "A mask is the drawing, filler and mask datatypes of its layer with the slits taken out.",
            "Pin, label and marker datatypes are not mask data and are listed apart, labels by their positions.", "",
            f"Old: ``{args.old}``", "",
            f"New: ``{args.new}``", ""]
    text += table(masks, "Masks")
    if changed_masks:
        text += [f"The revision needs new masks for {', '.join(changed_masks)}."]
    else:
        text += ["No mask changed."]
    if args.allowed is not None:
        outside = [name for name in changed_masks if name not in args.allowed]
        verdict = f"outside it: {', '.join(outside)}" if outside else "none outside it"
        text += [f"The masks allowed to change are {', '.join(args.allowed) or 'none'}, and {verdict}."]
    text += [""]
    others = [row for row in rows if row["kind"] != "mask"]
    if others:
        text += table(others, "Pin, label and marker data")
    with open(args.out, "w") as rst:
        rst.write("\n".join(text))

    # summary
    for row in rows:
        print(f"{row['kind']:6} {row['name']:22} old {row['old']:14.3f} um2  new {row['new']:14.3f} um2  "
              f"changed {row['changed']:12.3f} um2 in {row['regions']} regions")
    print(f"compared {len(masks)} masks and {len(others)} other layers of {args.top} in {seconds:.1f} s "
          f"with {threads} threads")
    print("changed masks: " + (" ".join(changed_masks) if changed_masks else "none"))
    if args.allowed is None:
        return
    outside = [name for name in changed_masks if name not in args.allowed]
    if outside:
        details = ", ".join(f"{row['name']} ({row['changed']:.3f} um2 in {row['regions']} regions)"
                            for row in masks if row["name"] in outside)
        fail(f"masks changed outside {' '.join(args.allowed) or 'none'}: {details}")
    for row in masks:
        state = "changed, allowed" if row["regions"] else "unchanged"
        print(f"mask_report: PASS {row['name']} {state}")
    print(f"mask_report: PASS every changed mask is among {' '.join(args.allowed) or 'none'}")


if __name__ == "__main__":
    main()
