#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# picture.py : small floorplan picture of a placed level
# -----------------------------------------------------------------------------

"""Floorplan picture of a placed level."""

import argparse
import json
import os
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Layer, fill colour and frame colour by kind of shape
STYLE = {
    "die": (1, 0xffffff, 0x000000),
    "cell": (2, 0x7fa7d8, 0x7fa7d8),
    "sram": (3, 0xc04040, 0x602020),
    "partition": (4, 0xe8d8a0, 0x806020),
    "pin": (5, 0x208020, 0x208020),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # The floorplan check's dump gives the die, instances and pins
    check = os.path.join(ROOT, "scripts", "check_floorplan.py")
    result = subprocess.run(["openroad", "-python", "-exit", check, "--dump", args.odb],
                            capture_output=True, text=True, check=True)
    line = next(text for text in result.stdout.splitlines() if text.startswith("ZSA-DUMP "))
    data = json.loads(line[len("ZSA-DUMP "):])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLE.items()}

    def add(kind, box):
        top.shapes(layers[kind]).insert(db.DBox(*box))

    add("die", data["die"])
    for inst in data["insts"]:
        if inst["block"]:
            add("sram" if inst["master"].startswith("fakeram") else "partition", inst["box"])
        elif inst["type"] == "CORE":
            add("cell", inst["box"])
    for pin in data["pins"]:
        if pin["signal"] in ("POWER", "GROUND"):
            continue
        for box in pin["boxes"]:
            add("pin", box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (number, fill, frame) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(*data["die"]).enlarged(2.0, 2.0))
    die = data["die"]
    height = int(args.width * (die[3] - die[1] + 4.0) / (die[2] - die[0] + 4.0))
    view.save_image(args.png, args.width, height)
    print(f"picture: {args.png}, {os.path.getsize(args.png)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
