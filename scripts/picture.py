# Layout picture
import pya

layout_view = pya.LayoutView()
layout_view.load_layout(source, 0)
layout_view.max_hier()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
layout_view.zoom_fit()
layout_view.save_image(target, int(width), int(height))
print("picture: wrote " + target)
