# ============================================================================
# picture_view.py : KLayout view of a picture layout, shared by the layout
#                   picture scripts (layout_image.py, eco_image.py)
# ============================================================================
import pya


def new_view(picture, cell_name):
    """A view of a picture layout on a white ground, without grid or text."""
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell_name = cell_name
    view.clear_layers()
    return view


def add_layer(view, layer_number, colour, dither, frame):
    """Shows layer_number/0 in a fill colour (dither 0 solid, 1 hollow)."""
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % layer_number
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
