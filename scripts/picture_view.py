import klayout.db as kdb
import klayout.lay as lay


def save_picture(layout, styles, box, image_path, width, height, text_size):
    """Render a layout's layers onto a white PNG; styles are (layer, fill, frame, line width), the first on top."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", f"{text_size}")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame, line_width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    view.zoom_box(box)
    view.save_image(image_path, width, height)
