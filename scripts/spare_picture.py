# usage: klayout -zz -r scripts/spare_picture.py -rd gds=ECO_GDS -rd spares=SPARE_CSV -rd png=FILE -rd lyp=FILE
# SPARE_CSV is written by scripts/spare_report.tcl from the same database.
import csv

import pya

rows = list(csv.DictReader(open(spares)))
if not rows:
    raise RuntimeError("spare_picture: no spare cell in " + spares)
used = [row for row in rows if row["state"] == "used"]
free = [row for row in rows if row["state"] == "free"]
entry = [row for row in rows if row["cluster"] == "entry_gate"]
print(f"spare_picture: {len(used)} spares used, {len(free)} free, {len(entry)} entry gates")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
for layer in view.each_layer():
    layer.visible = False

# markers 8 um wide, so that single cells show at the picture's scale
layout = view.cellview(0).layout()
top = view.cellview(0).cell
half = int(4 / layout.dbu)
macros = layout.layer(1002, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        top.shapes(macros).insert(instance.bbox())
top.shapes(macros).insert(top.bbox())

marks = [(macros, "#c0c0c0", "macros and outline", []), (layout.layer(1003, 0), "#8fb4e8", "free spares", free),
         (layout.layer(1004, 0), "#e0001a", "spares the ECO uses", used),
         (layout.layer(1005, 0), "#20a040", "entry gates", entry)]
for index, colour, label, members in marks:
    for row in members:
        x = round(int(row["x_dbu"]) / 1000 / layout.dbu)
        y = round(int(row["y_dbu"]) / 1000 / layout.dbu)
        top.shapes(index).insert(pya.Box(x - half, y - half, x + half, y + half))
    info = layout.get_info(index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}"
    props.name = label
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1 if index == macros else 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, 1200, 640)
