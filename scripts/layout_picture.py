# usage: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE -rd lyp=FILE
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# hide fill and the cells' insides below Metal2 so the macros and the routing show
for layer in view.each_layer():
    name = layer.source_name or layer.name
    if any(word in (layer.name or "") for word in ("Activ", "GatPoly", "NWell", "pSD", "nSD", "Cont", "Metal1", "TopMetal2")):
        layer.visible = False
view.zoom_fit()
view.save_image(png, 1200, 640)
