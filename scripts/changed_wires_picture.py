#!/usr/bin/env python3
import argparse
import os
import sys
import tempfile
import time

import klayout.db as kdb
import klayout.lay as klay
import matplotlib

matplotlib.use("Agg")
import matplotlib.image
import matplotlib.patches
import matplotlib.pyplot as plt

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mask_report import MAX_THREADS, TILE_UM, kit_layers, read_layout  # noqa: E402

# changed masks in bright colours, the older layout in dim ones
CHANGED = [("Metal1", "#3d8bff"), ("Via1", "#ffffff"), ("Metal2", "#ff3030"), ("Via2", "#ffe000"),
           ("Metal3", "#30ff30")]
BACKGROUND = [("Metal1", "#1a2540"), ("Metal2", "#301a1a"), ("Metal3", "#1a301a"), ("Metal4", "#2a2a14"),
              ("Metal5", "#2a1a2a"), ("TopMetal1", "#3a3020")]
MACRO_COLOR = "#909090"
FIRST_SPARE_LAYER = 1100
VIA_MARK_PIXELS = 14


def fail(message):
    print(f"changed_wires_picture: FAIL {message}")
    sys.exit(1)


def pairs_of(kit, layer, purposes):
    return sorted(pair for pair, (name, purpose) in kit.items() if name == layer and purpose in purposes)


def main():
    parser = argparse.ArgumentParser(description="changed wires of two GDS files over the older layout")
    parser.add_argument("old", help="GDS of the released layout, drawn dimmed")
    parser.add_argument("new", help="GDS of the revised layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-properties", default=None,
                        help="the kit's KLayout layer properties (default: sg13g2.lyp under $PDK_ROOT)")
    parser.add_argument("--margin", type=float, default=25.0, help="um around the changes in the zoom")
    parser.add_argument("--title", default="")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--out", required=True, help="PNG")
    args = parser.parse_args()
    threads = max(1, min(args.threads, MAX_THREADS))
    started = time.time()

    if args.layer_properties is None:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set and no --layer-properties file was given")
        args.layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    kit = kit_layers(args.layer_properties)
    (old_layout, old_top), (new_layout, new_top) = read_layout(args.old, args.top), read_layout(args.new, args.top)
    dbu = old_layout.dbu

    # changed shapes of the lower masks, drawing and fill together
    processor = kdb.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    changes = {}
    for position, (mask, _) in enumerate(CHANGED):
        pairs = pairs_of(kit, mask, ("drawing", "filler"))
        if not pairs:
            fail(f"the kit's layer properties have no drawing of {mask}")
        names = {"old": [], "new": []}
        for side, layout, top in (("old", old_layout, old_top), ("new", new_layout, new_top)):
            for number, datatype in pairs:
                name = f"{side}{position}_{number}_{datatype}"
                processor.input(name, top.begin_shapes_rec(layout.layer(number, datatype)))
                names[side].append(name)
        changes[mask] = kdb.Region()
        processor.output(f"changed{position}", changes[mask])
        processor.queue(f"_output(changed{position}, (({' | '.join(names['old'])}) ^ ({' | '.join(names['new'])}))"
                        f" & _tile, false);")
    processor.execute("changed wires")
    for mask in changes:
        changes[mask].merge()
    total = kdb.Region()
    for region in changes.values():
        total += region
    if total.is_empty():
        fail(f"no shape of {', '.join(mask for mask, _ in CHANGED)} differs between the two files")
    for mask, region in changes.items():
        print(f"{mask}: {region.count()} changed regions, {region.area() * dbu * dbu:.3f} um2")

    # whole block, and the changes with their margin in the block's aspect
    width = 1400
    block = old_top.dbbox()
    changed_box = total.bbox().to_dtype(dbu).enlarged(args.margin, args.margin) & block
    side = max(changed_box.width(), changed_box.height() * block.width() / block.height())
    zoom = kdb.DBox(changed_box.center().x - side / 2, changed_box.center().y - side * block.height() / block.width() / 2,
                    changed_box.center().x + side / 2, changed_box.center().y + side * block.height() / block.width() / 2)

    # the older layout with the changes on spare layers
    view = klay.LayoutView()
    view.load_layout(args.old, True)
    layout = view.cellview(0).layout()
    top = layout.cell(args.top)
    view.select_cell(top.cell_index(), 0)
    view.clear_layers()

    def add_layer(source, name, color, width, dither, transparent=False):
        properties = klay.LayerPropertiesNode()
        properties.source = source
        properties.name = name
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.width = width
        properties.dither_pattern = dither
        properties.transparent = transparent
        view.insert_layer(view.end_layers(), properties)

    for mask, color in BACKGROUND:
        for number, datatype in pairs_of(kit, mask, ("drawing",)):
            add_layer(f"{number}/{datatype}@1", mask, color, 0, 0)

    # macros as outlines, found by the kit's SRAM marker
    sram = [layout.layer(*pair) for pair in pairs_of(kit, "SRAM", ("drawing",))]
    outline = layout.layer(FIRST_SPARE_LAYER + 20, 0)
    macros = {cell.cell_index() for cell in layout.each_cell()
              if any(not cell.begin_shapes_rec(index).at_end() for index in sram)}
    for instance in top.each_inst():
        if instance.cell_index in macros:
            top.shapes(outline).insert(instance.bbox())
    add_layer(f"{FIRST_SPARE_LAYER + 20}/0@1", "macros", MACRO_COLOR, 2, 1)
    for position, (mask, color) in enumerate(CHANGED):
        spare = layout.layer(FIRST_SPARE_LAYER + position, 0)
        top.shapes(spare).insert(changes[mask])
        add_layer(f"{FIRST_SPARE_LAYER + position}/0@1", f"{mask} changed", color, 3, 0)

    # a via is below a pixel even in the zoom, so each changed via also gets a hollow square
    mark = VIA_MARK_PIXELS * zoom.width() / width / 2 / dbu
    for position, (mask, color) in enumerate(CHANGED):
        if mask.startswith("Via"):
            marks = kdb.Region([kdb.Box(box.center(), box.center()).enlarged(int(mark))
                                for box in (polygon.bbox() for polygon in changes[mask].each())])
            top.shapes(layout.layer(FIRST_SPARE_LAYER + 10 + position, 0)).insert(marks)
            add_layer(f"{FIRST_SPARE_LAYER + 10 + position}/0@1", f"{mask} mark", color, 2, 1)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")

    height = round(width * block.height() / block.width())
    images = []
    with tempfile.TemporaryDirectory() as folder:
        for name, box in (("whole", block), ("zoom", zoom)):
            path = os.path.join(folder, f"{name}.png")
            view.save_image_with_options(path, width, height, 1, 1, 1, box, False)
            images.append(matplotlib.image.imread(path))

    # both panels with the zoom marked on the whole block
    figure, axes = plt.subplots(1, 2, figsize=(2 * width / 100, height / 100 + 1.4), dpi=100,
                                facecolor="black")
    for axis, image, box, label in ((axes[0], images[0], block, "whole block"),
                                    (axes[1], images[1], zoom, "changed region")):
        axis.imshow(image, extent=(box.left, box.right, box.bottom, box.top))
        axis.set_title(f"{label}, {box.width():.0f} x {box.height():.0f} um", color="white", fontsize=16)
        axis.tick_params(colors="#c0c0c0", labelsize=11)
        axis.set_xlabel("x (um)", color="#c0c0c0", fontsize=12)
        axis.set_ylabel("y (um)", color="#c0c0c0", fontsize=12)
    axes[0].add_patch(matplotlib.patches.Rectangle((zoom.left, zoom.bottom), zoom.width(), zoom.height(),
                                                   fill=False, edgecolor="#ff00ff", linewidth=2.5))
    handles = [matplotlib.patches.Patch(color=color, label=f"{mask}: {changes[mask].count()} changed")
               for mask, color in CHANGED]
    figure.legend(handles=handles, loc="lower center", ncol=len(handles), fontsize=14, facecolor="black",
                  edgecolor="#606060", labelcolor="white")
    figure.suptitle(args.title or f"changed wires of {os.path.basename(args.new)} over {os.path.basename(args.old)}",
                    color="white", fontsize=18)
    figure.tight_layout(rect=(0, 0.06, 1, 0.95))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    figure.savefig(args.out, facecolor="black")
    print(f"wrote {args.out} in {time.time() - started:.1f} s, zoom {zoom}")


if __name__ == "__main__":
    main()
