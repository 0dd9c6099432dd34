# Layout picture
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "die": (0, "#404040", False),
    "core": (1, "#a0a0a0", False),
    "logic": (2, "#7fa7d9", True),
    "buffer": (3, "#e0b040", True),
    "flop": (4, "#3d9a5b", True),
    "tap": (5, "#b0b0b0", True),
    "macro": (8, "#606060", True),
    "macro_pins": (9, "#ff3030", True),
    "pin": (10, "#ff3030", True),
}
DRAW_ORDER = ["core", "tap", "logic", "buffer", "flop",
              "macro", "macro_pins", "pin", "die"]


def main():
    shapes, picture = Path(sys.argv[1]), Path(sys.argv[2])
    print(f"picture: reading {shapes}")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLE.items()}

    for line in shapes.read_text().splitlines():
        words = line.split()
        kind = words[0]
        if kind not in STYLE:
            sys.exit(f"picture: unknown shape kind in line: {line}")
        if kind == "macro_pins":
            side, x0, y0, x1, y1 = words[1], *map(float, words[2:])
            width = max(0.8, (x1 - x0) * 0.08)
            x0, x1 = (x0, x0 + width) if side == "west" else (x1 - width, x1)
        else:
            x0, y0, x1, y1 = map(float, words[1:5])
        box = db.DBox(x0, y0, x1, y1)
        if kind == "pin":
            box = box.enlarged(0.6, 0.6)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                      db.DPoint(box.right, box.bottom), box.p1], 0.5))
        else:
            top.shapes(layers[kind]).insert(box)

    with tempfile.TemporaryDirectory() as folder:
        gds = Path(folder) / "picture.gds"
        layout.write(str(gds))
        view = lay.LayoutView()
        view.load_layout(str(gds), False)
        view.clear_layers()
        for kind in DRAW_ORDER:
            number, colour, filled = STYLE[kind]
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/0@1"
            props.fill_color = int(colour[1:], 16)
            props.frame_color = int(colour[1:], 16)
            props.dither_pattern = 0 if filled else 1
            props.width = 1
            view.insert_layer(view.end_layers(), props)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.max_hier()
        view.zoom_fit()
        view.save_image(str(picture), 900, 1200)
    print(f"picture: wrote {picture}")


if __name__ == "__main__":
    main()
