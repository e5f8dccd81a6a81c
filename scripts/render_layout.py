import klayout.db as db
import klayout.lay as lay

# $gds, $lyp (the platform's layer properties), $out; optional $size, the longer side in pixels
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# routing metal only: the cells, wells and implants of the filled rows would cover the picture
colours = {30: 0x7fb3e0, 40: 0xf0b060, 50: 0xb080d0, 60: 0xd04040, 70: 0x606060}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in colours
    if node.visible:
        shown = node.dup()
        shown.fill_color = colours[node.source_layer]
        shown.frame_color = colours[node.source_layer]
        shown.dither_pattern = 5 if node.source_layer < 60 else 0
        shown.transparent = True
        view.set_layer_properties(layers, shown)
    layers.next()
view.zoom_fit()
box = view.cellview(0).cell.dbbox()
longest = int(globals().get("size", "1600"))
scale = longest / max(box.width(), box.height())
pixels, height = max(100, int(box.width() * scale)), max(100, int(box.height() * scale))
view.save_image(out, pixels, height)
print(f"picture: {out}, {pixels} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
