# ------------------------------------------------------------------
# routed_picture.py      Small picture of the routed layout
# ------------------------------------------------------------------

import klayout.db as kdb
import klayout.lay as klay

# klayout -rd arguments: gds, layers (the kit's .lyp), picture, width
SHOWN = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "EdgeSeal", "Passiv"}

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)  # noqa: F821
view.load_layer_props(layers)  # noqa: F821
view.max_hier()

node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = properties.name.split(".")[0] if properties.name else ""
    properties.visible = properties.source_datatype in (0, -1) and \
        any(name.startswith(shown) for shown in SHOWN)
    node.next()

size = int(width)  # noqa: F821
box = view.cellview(0).cell.dbbox()
view.save_image_with_options(picture, size, int(size * box.height() / box.width()),  # noqa: F821
                             0, 1, 0, box, False)
