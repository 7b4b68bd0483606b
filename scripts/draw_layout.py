"""Picture of a routed GDS: M3 to M7 over the cell outlines."""

import sys

import klayout.lay as lay

# M3 to M7 only: the M1 and M2 rails and the M8 and M9 straps hide the routing.
LAYERS = {30: 0x30c0ff, 40: 0xff60a0, 50: 0xa0e040, 60: 0xffb030, 70: 0xc080ff, 235: 0xffffff}


def main():
    if len(sys.argv) != 4:
        print("usage: draw_layout.py LAYOUT.gds PICTURE.png WIDTH")
        return 1
    gds, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, False)
    view.clear_layers()
    for layer, colour in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, width, int(width * 1.5))
    return 0


if __name__ == "__main__":
    sys.exit(main())
